"""The patch step of release 2.2 (flow/eco2_apply.tcl) in the layout tool on a small database: a good
patch passes, and each line that it refuses fails once."""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LEFS = os.environ.get("LAYOUT_LEFS", "").split()
LAYOUT_TOOL = os.environ.get("LAYOUT_TOOL", "")

SMALL_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - spare_lo sg13g2_tielo + PLACED ( 1920 3780 ) N ;
    - spare_hi sg13g2_tiehi + PLACED ( 5760 3780 ) N ;
    - spare_nand sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - spare_inv sg13g2_inv_1 + PLACED ( 13440 3780 ) N ;
    - g\\[0\\].u_inv sg13g2_inv_1 + PLACED ( 17280 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - n_lo ( spare_lo L_LO ) ( spare_nand A ) + USE SIGNAL ;
    - n_hi ( spare_hi L_HI ) ( spare_nand B ) + USE SIGNAL ;
    - n_y ( spare_nand Y ) ( spare_inv A ) + USE SIGNAL ;
    - in ( PIN in ) ( g\\[0\\].u_inv A ) + USE SIGNAL ;
    - out ( PIN out ) ( g\\[0\\].u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    if len(LEFS) < 2 or not LAYOUT_TOOL:
        pytest.fail("LAYOUT_LEFS or LAYOUT_TOOL is not set: run the tests by 'make test-scripts'")
    if shutil.which(LAYOUT_TOOL) is None:
        pytest.fail(f"the layout tool {LAYOUT_TOOL} is not on the path")
    folder = tmp_path_factory.mktemp("small")
    (folder / "small.def").write_text(SMALL_DEF)
    script = "".join(f"read_lef {lef}\n" for lef in LEFS[:2])
    script += f"read_def {folder / 'small.def'}\nwrite_db {folder / 'small.odb'}\n"
    (folder / "make_db.tcl").write_text(script)
    result = subprocess.run([LAYOUT_TOOL, "-exit", "-no_init", str(folder / "make_db.tcl")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "small.odb"


def apply(database, tmp_path, patch):
    (tmp_path / "patch.txt").write_text(patch)
    env = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LIB_FILES="", NUM_CORES="1", ECO2_START_DB=str(database),
               ECO2_PATCH=str(tmp_path / "patch.txt"), RESULTS_DIR=str(tmp_path), REPORTS_DIR=str(tmp_path))
    result = subprocess.run([LAYOUT_TOOL, "-exit", "-no_init", str(ROOT / "flow" / "eco2_apply.tcl")],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def test_good_patch_passes(database, tmp_path):
    code, output = apply(database, tmp_path, "# both inputs high\npin spare_nand A n_hi\n"
                                             "pin spare_inv Y eco2_flag\npin g[0].u_inv A eco2_flag\n")
    assert code == 0, output
    assert (tmp_path / "eco2_changed_nets.txt").read_text().split() == ["n_lo", "n_hi", "eco2_flag", "in"]
    assert "pins rewired: 3; nets changed: 4, 1 of them new" in (tmp_path / "eco2_patch.rpt").read_text()
    assert "( spare_hi L_HI ) ( spare_nand B ) ( spare_nand A )" in (tmp_path / "eco2_patched.def").read_text()


@pytest.mark.parametrize("patch, message", [
    ("pin spare_nor A n_hi\n", "line 1: no instance spare_nor"),
    ("pin spare_nand C n_hi\n", "has no pin C"),
    ("pin spare_nand A n_high\n", "no net n_high in the layout, and a new net must be named eco2_"),
    ("pin spare_nand A flag_new\n", "no net flag_new in the layout"),
    ("pin spare_inv Y n_hi\n", "output spare_inv/Y joins n_hi, which spare_hi/L_HI"),
    ("pin spare_nand A eco2_flag\n", "net eco2_flag is left with 1 loads and no driver"),
    ("create_cell spare_buf sg13g2_buf_1\n", "a metal-only change creates no cell"),
    ("pin spare_nand A n_hi\npin spare_nand A n_lo\n", "spare_nand/A is named again"),
    ("pin spare_nand A\n", "a pin line is 'pin INSTANCE PIN NET'"),
    ("pin spare_nand VDD n_hi\n", "is a supply pin"),
    ("splice spare_nand 3\n", "spare_nand (sg13g2_nand2_1) is no scan flop"),
])
def test_refused_line_fails(database, tmp_path, patch, message):
    code, output = apply(database, tmp_path, patch)
    assert code != 0 and message in output, output
    assert not (tmp_path / "eco2_patched.def").exists()
