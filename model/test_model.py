# Unit tests of the reference model, the encoders and the case files

import filecmp
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from jura_asm import (  # noqa: E402
    CSTEP_BACK,
    CSTEP_FORWARD,
    MODE_BITREV,
    MODE_LINEAR,
    MODE_MODULO,
    ls_in,
    ls_ld,
    ls_ldi,
    ls_ldih,
    ls_modp,
    ls_mov,
    ls_out,
    ls_st,
    mac_add,
    mac_dmul,
    mac_ldi,
    mac_mov,
    mac_pack,
    mac_setcp,
    mac_shl,
    mac_shr,
    mac_sub,
    mac_tst,
    packet,
    pointer_value,
    private,
    ring,
)
from jura_model import (  # noqa: E402
    MASK40,
    JuraModel,
    ModelError,
    coefficient_step,
    next_address,
    pack_halves,
    saturate,
    shift_right_rounded,
    signed,
)

ENTRIES = 8
NOP = packet()
SETTLE = [NOP] * 3
DRAIN = [NOP] * 4


def run(packets, memory=None, samples=(), entries=ENTRIES):
    model = JuraModel(entries, samples)
    for word, value in (memory or {}).items():
        model.write_word(word, value)
    model.run(list(packets) + DRAIN)
    return model


def results(model):
    return [value for value, _ in model.results]


# encoders

def test_ls_encodings():
    assert ls_ld(ring(3), 5, MODE_MODULO, -1) == (0x01 << 19) | (0x13 << 14) | (5 << 10) | (2 << 8) | 0xFF
    assert ls_st(private(7), 15, MODE_BITREV, 127) == (0x02 << 19) | (7 << 14) | (15 << 10) | (3 << 8) | 0x7F
    assert ls_modp(2, MODE_LINEAR, -128) == (0x03 << 19) | (2 << 10) | (1 << 8) | 0x80
    assert ls_ldi(ring(0), -1) == (0x04 << 19) | (0x10 << 14) | 0x3FFF
    assert ls_ldih(private(1), 0x2ABC) == (0x05 << 19) | (1 << 14) | 0x2ABC
    assert ls_mov(ring(1), private(9)) == (0x06 << 19) | (0x11 << 14) | (9 << 9)
    assert ls_in(ring(15)) == (0x07 << 19) | (0x1F << 14)
    assert ls_out(private(4), last=1) == (0x08 << 19) | (4 << 14) | (1 << 13)


def test_mac_encodings():
    word = mac_dmul(5, ring(2), acc=1, cross=1, neg_hi=0, neg_lo=1, cstep=CSTEP_BACK, ysel=1, yr=private(3))
    assert word == (1 << 23) | (1 << 22) | (1 << 21) | (1 << 19) | (5 << 15) | (0x12 << 10) | (2 << 8) | (1 << 7) | (3 << 2)
    assert mac_add(ring(1), private(2), ring(3)) == (0x01 << 19) | (0x11 << 14) | (2 << 9) | (0x13 << 4)
    assert mac_sub(1, 2, 3) == (0x02 << 19) | (1 << 14) | (2 << 9) | (3 << 4)
    assert mac_shr(1, 2, 31) == (0x03 << 19) | (1 << 14) | (2 << 9) | (31 << 4)
    assert mac_shl(1, 2, 0) == (0x04 << 19) | (1 << 14) | (2 << 9)
    assert mac_pack(ring(0), 1, 2) == (0x05 << 19) | (0x10 << 14) | (1 << 9) | (2 << 4)
    assert mac_tst(3, ring(4), 2) == (0x06 << 19) | (3 << 17) | (0x14 << 9) | (2 << 7)
    assert mac_setcp(0xAB, 0xCD) == (0x07 << 19) | (0xAB << 11) | (0xCD << 3)
    assert mac_ldi(private(6), -8192) == (0x08 << 19) | (6 << 14) | 0x2000
    assert mac_mov(ring(7), private(0)) == (0x09 << 19) | (0x17 << 14)


def test_encoder_rejects_out_of_range_fields():
    with pytest.raises(ValueError):
        ls_ld(ring(0), 16)
    with pytest.raises(ValueError):
        ls_modp(0, MODE_LINEAR, 128)
    with pytest.raises(ValueError):
        mac_ldi(0, 8192)


# addressing

def test_pointer_example_from_the_specification():
    model = run(
        [
            packet(ls0=ls_ld(private(1), private(0)), rot=0),
            *SETTLE,
            packet(ls0=ls_ld(ring(0), 1, MODE_MODULO, 15)),
            packet(ls0=ls_out(private(1))),
            *SETTLE,
            packet(ls0=ls_out(ring(0))),
        ],
        memory={0: 0x00500106, 0x106: 0xCAFE0106},
    )
    assert results(model) == [0x00500101, 0xCAFE0106]


def test_modulo_steps():
    assert next_address(0x106, 20, MODE_MODULO, 15) == 0x101
    assert next_address(0x101, 20, MODE_MODULO, -2) == 0x113
    assert next_address(0x123, 0, MODE_MODULO, 5) == 0x123
    assert next_address(0x123, 1, MODE_MODULO, -3) == 0x123
    # a step longer than the buffer is corrected once, then cut to N bits
    assert next_address(0x024, 3, MODE_MODULO, 5) == 0x026
    assert next_address(0x024, 3, MODE_MODULO, -7) == 0x024 + ((0 - 7 + 3) % 4)
    assert next_address(0x7F8, 2047, MODE_MODULO, 127) == (0x7F8 + 127 - 2047) % 2048


def test_bit_reverse_visits_fft_order():
    address = 0x340
    order = []
    for _ in range(8):
        order.append(address & 7)
        address = next_address(address, 8, MODE_BITREV, 1)
    assert order == [0, 4, 2, 6, 1, 5, 3, 7]
    assert address == 0x340
    assert next_address(0x345, 1, MODE_BITREV, 9) == 0x345


def test_linear_wraps_at_2047():
    assert next_address(2047, 0, MODE_LINEAR, 1) == 0
    assert next_address(3, 0, MODE_LINEAR, -7) == 2044
    assert next_address(0x222, 20, 0, 77) == 0x222


def test_pointer_update_keeps_upper_bits():
    model = JuraModel(ENTRIES)
    model.ls_regs[0][3] = 0xE0080000 | 0x7FF
    model.run([packet(ls0=ls_modp(3, MODE_LINEAR, 2))])
    assert model.ls_regs[0][3] == 0xE0080001


def test_mode_none_is_still_a_pointer_update():
    program = [packet(ls0=ls_ldi(private(2), 0x55)), NOP, NOP, packet(ls0=ls_modp(2, 0, 9))]
    program += [packet(ls0=ls_out(private(2)))]
    assert results(run(program)) == [0]


# visibility

def test_register_read_sees_write_back_four_packets_later():
    program = [packet(ls0=ls_ldi(ring(1), 0x123))] + [packet(ls0=ls_out(ring(1)))] * 5
    assert results(run(program)) == [0, 0, 0, 0x123, 0x123]


def test_pointer_update_is_seen_by_the_next_packet():
    program = [packet(ls0=ls_modp(0, MODE_LINEAR, 5)), packet(ls0=ls_out(private(0)))]
    assert results(run(program)) == [5]


@pytest.mark.parametrize(
    "distance, expected",
    [(1, [0x110, 0x110, 0x201, 0x201, 0x201]), (2, [0x110, 0x202, 0x202, 0x202]), (3, [0x110, 0x110, 0x110]), (4, [0x214, 0x214])],
)
def test_pointer_update_against_older_write_back(distance, expected):
    program = [packet(ls0=ls_ldi(private(1), 0x100)), *SETTLE, packet(ls0=ls_ldi(private(1), 0x200 + distance))]
    program += [NOP] * (distance - 1)
    program.append(packet(ls0=ls_modp(1, MODE_LINEAR, 16)))
    program += [packet(ls0=ls_out(private(1)))] * (6 - distance)
    assert results(run(program)) == expected


def test_accumulator_is_read_in_w():
    program = [
        packet(ls0=ls_ldi(ring(0), 0x1000), rot=2),
        *SETTLE,
        packet(mac0=mac_ldi(private(1), 100)),
        packet(mac0=mac_dmul(1, ring(0), acc=1, ysel=1, yr=ring(0))),
        packet(mac0=mac_dmul(1, ring(0), acc=1, ysel=1, yr=ring(0))),
        packet(mac0=mac_mov(ring(2), private(1))),
        packet(mac0=mac_mov(ring(3), private(1))),
    ]
    model = run(program)
    assert model.mac_regs[0][1] == 100 + 2 * (2 * 0x1000 * 0x1000)
    assert model.ring_regs[2][2] == 0
    assert model.ring_regs[2][3] == 100


def test_back_to_back_accumulate():
    x = ring(0)
    program = [packet(ls0=ls_ld(x, private(0)), rot=2), *SETTLE]
    program += [packet(mac0=mac_dmul(3, x, acc=int(j > 0), ysel=1, yr=x)) for j in range(5)]
    model = run(program, memory={0: 0x40002000})
    product = 2 * 0x4000 * 0x4000 + 2 * 0x2000 * 0x2000
    assert model.mac_regs[0][3] == 5 * product


# memory order

@pytest.mark.parametrize(
    "first, second, loads, stored",
    [
        ("ld", "ld", [0xAAAA, 0xAAAA], 0xAAAA),
        ("st", "ld", [None, 0x111], 0x111),
        ("ld", "st", [0xAAAA, None], 0x222),
        ("st", "st", [None, None], 0x222),
    ],
)
def test_same_word_order(first, second, loads, stored):
    def slot(kind, value_register):
        return ls_ld(ring(2), private(0)) if kind == "ld" else ls_st(value_register, private(0))

    program = [
        packet(ls0=ls_ldi(ring(1), 0x111), ls1=ls_ldi(ring(1), 0x222)),
        packet(ls0=ls_ldi(ring(2), -1), ls1=ls_ldi(ring(2), -1)),
        *SETTLE,
        packet(ls0=slot(first, ring(1)), ls1=slot(second, ring(1))),
        *SETTLE,
        packet(ls0=ls_out(ring(2)), ls1=ls_out(ring(2))),
    ]
    model = run(program, memory={0: 0xAAAA})
    expected = [0xFFFFFFFF if value is None else value for value in loads]
    assert results(model) == expected
    assert model.dmem[0] == stored


def test_bank_trace_names_the_bank_of_each_access():
    program = [
        packet(ls0=ls_ldi(private(0), 0x106), ls1=ls_ldi(private(0), 0x20B)),
        *SETTLE,
        packet(ls0=ls_ld(ring(0), private(0), MODE_LINEAR, 1), ls1=ls_st(ring(1), private(0))),
        packet(ls0=ls_modp(private(0), MODE_LINEAR, 1), ls1=ls_ld(ring(2), private(0))),
        packet(ls0=ls_st(ring(0), private(0)), ls1=ls_out(ring(0))),
    ]
    model = run(program, memory={0x106: 1, 0x20B: 2})
    assert model.bank_trace[:4] == [[None, None]] * 4
    assert model.bank_trace[4:7] == [[2, 3], [None, 3], [0, None]]
    assert len(model.bank_trace) == len(program) + len(DRAIN)


def test_load_of_unknown_word_is_an_error():
    with pytest.raises(ModelError):
        run([packet(ls0=ls_ld(ring(0), private(0)))])


# arithmetic

def test_minus_one_squared_is_plus_one():
    program = [packet(ls0=ls_ldih(ring(0), 0x2000), rot=2), *SETTLE]
    program += [packet(mac0=mac_dmul(0, ring(0), acc=0, ysel=1, yr=ring(0)))]
    program += [packet(mac0=mac_dmul(1, ring(0), acc=0, neg_hi=1, ysel=1, yr=ring(0)))]
    model = run(program)
    assert model.ring_regs[2][0] == 0x80000000
    assert model.mac_regs[0][0] == 0x0080000000
    assert model.mac_regs[0][1] == 0xFF80000000


def test_crossed_and_negated_products():
    x = 0x7FFF8000
    y = 0x80007FFF
    program = [
        packet(ls0=ls_ld(ring(0), private(0), MODE_LINEAR, 1), rot=2),
        packet(ls0=ls_ld(ring(1), private(0)), rot=2),
        *SETTLE,
        packet(mac0=mac_dmul(0, ring(0), acc=0, ysel=1, yr=ring(1))),
        packet(mac0=mac_dmul(1, ring(0), acc=0, cross=1, ysel=1, yr=ring(1))),
        packet(mac0=mac_dmul(2, ring(1), acc=0, neg_lo=1, ysel=1, yr=ring(1))),
    ]
    model = run(program, memory={0: x, 1: y})
    assert model.mac_regs[0][0] == (-(1 << 32) + (1 << 17)) & MASK40
    assert model.mac_regs[0][1] == (1 << 32) - (1 << 17) + 2
    assert model.mac_regs[0][2] == (1 << 17) - 2


def test_guard_bits_wrap_past_2_to_the_39():
    x = ring(0)
    program = [packet(ls0=ls_ld(x, private(0)), rot=2), *SETTLE]
    program += [packet(mac0=mac_dmul(0, x, acc=int(j > 0), ysel=1, yr=x)) for j in range(128)]
    model = run(program, memory={0: 0x80008000})
    assert model.mac_regs[0][0] == 1 << 39
    assert signed(model.mac_regs[0][0], 40) == -(1 << 39)


def test_pack_rounding_and_saturation():
    assert pack_halves(0x7FFF8000, 0x00008000) == (0x7FFF0001, True)
    assert pack_halves(0x7FFF7FFF, -0x8000) == (0x7FFF0000, False)
    assert pack_halves(-0x8001, -(1 << 31) - (1 << 15)) == (0xFFFF8000, False)
    assert pack_halves(-(1 << 31) - (1 << 15) - 1, -0x18000) == (0x8000FFFF, True)


def test_shift_right_rounds_half_up_without_overflow():
    assert shift_right_rounded(3, 1) == 2
    assert shift_right_rounded(-3, 1) == -1
    assert shift_right_rounded(-1, 1) == 0
    assert shift_right_rounded(1, 1) == 1
    assert shift_right_rounded(-7, 0) == -7
    assert shift_right_rounded((1 << 39) - 1, 1) == 1 << 38
    assert shift_right_rounded(-(1 << 39), 31) == -256


def test_saturate():
    assert saturate((1 << 31) - 1, 32) == ((1 << 31) - 1, False)
    assert saturate(1 << 31, 32) == ((1 << 31) - 1, True)
    assert saturate(-(1 << 31) - 1, 32) == (-(1 << 31), True)


def alu_program(mac_words, constants):
    program = [packet(ls0=ls_ld(ring(i), private(0), MODE_LINEAR, 1), rot=2) for i in range(len(constants))]
    program += SETTLE
    program += [packet(mac0=word) for word in mac_words]
    return program, {i: value for i, value in enumerate(constants)}


def test_alu_saturates_only_into_ring_registers():
    program, memory = alu_program(
        [
            mac_add(ring(4), ring(0), ring(1)),
            mac_add(private(0), ring(0), ring(1)),
            mac_sub(ring(5), ring(2), ring(1)),
            mac_sub(ring(6), ring(1), ring(0)),
        ],
        [0x7FFFFFFF, 1, 0x80000000],
    )
    model = run(program, memory)
    assert model.ring_regs[2][4] == 0x7FFFFFFF
    assert model.mac_regs[0][0] == 1 << 31
    assert model.ring_regs[2][5] == 0x80000000
    assert model.ring_regs[2][6] == 0x80000002
    first = len(memory) + 3
    assert [flags & 0x30 for flags in model.flag_trace[first : first + 4]] == [0x10, 0, 0x10, 0]


def test_shl_wraps_and_shr_of_forty_bits():
    program, memory = alu_program(
        [
            mac_ldi(private(0), 1),
            *[0] * 3,
            mac_shl(private(1), private(0), 31),
            *[0] * 3,
            mac_shl(private(2), private(1), 8),
            *[0] * 3,
            mac_shr(ring(3), private(2), 9),
            mac_shl(ring(4), private(1), 0),
            mac_mov(private(3), private(2)),
        ],
        [],
    )
    model = run(program, memory)
    assert model.mac_regs[0][1] == 1 << 31
    assert model.mac_regs[0][2] == 1 << 39
    assert model.ring_regs[2][3] == 0xC0000000
    assert model.ring_regs[2][4] == 0x7FFFFFFF
    assert model.mac_regs[0][3] == 1 << 39


def test_ldi_and_mov_extend_the_sign():
    program, memory = alu_program(
        [mac_ldi(private(0), -8192), mac_ldi(ring(1), -1), mac_mov(private(2), ring(0))],
        [0x80000000],
    )
    model = run(program, memory)
    assert model.mac_regs[0][0] == (-8192) & MASK40
    assert model.ring_regs[2][1] == 0xFFFFFFFF
    assert model.mac_regs[0][2] == 0xFF80000000


# flags

def test_tst_conditions_and_mac1_wins():
    program, memory = alu_program(
        [
            mac_tst(0, ring(0), 0),
            mac_tst(1, ring(1), 1),
            mac_tst(2, ring(2), 2),
            mac_tst(3, ring(0), 3),
        ],
        [0, 0x80000000, 5],
    )
    # MAC1 reaches ring bank 3 here, where every register is still zero
    program.append(packet(mac0=mac_tst(2, ring(2), 0), mac1=mac_tst(2, ring(2), 0)))
    program.append(packet(mac0=mac_tst(2, ring(2), 2), mac1=mac_tst(2, ring(2), 2)))
    model = run(program, memory)
    base = 3 + 3
    assert model.flag_trace[base] == 0x1
    assert model.flag_trace[base + 1] == 0x3
    assert model.flag_trace[base + 2] == 0x7
    assert model.flag_trace[base + 3] == 0xF
    assert model.flag_trace[base + 4] == 0xF
    assert model.flag_trace[base + 5] == 0xB


def test_in_flags_and_stream_order():
    program = [
        packet(ls0=ls_in(ring(0)), ls1=ls_in(ring(0))),
        packet(ls1=ls_in(private(9))),
        *SETTLE,
        packet(ls0=ls_out(ring(0)), ls1=ls_out(ring(0), last=1)),
    ]
    model = run(program, samples=[(0x11, 1), (0x22, 0), (0x33, 1)])
    assert model.results == [(0x11, 0), (0x22, 1)]
    assert model.flag_trace[0] == 0x40
    assert model.flag_trace[1] == 0xC0
    assert len(model.flag_trace) == len(program) + 4


def test_reserved_indices_and_opcodes():
    program = [
        packet(ls0=ls_ldi(private(8), 5), ls1=ls_ldi(ring(12), 5), mac0=mac_ldi(private(9), 7)),
        packet(ls0=(0x1F << 19) | 0x7FFFF, mac0=(0x0A << 19) | 0x7FFFF, mac1=(0x0F << 19) | 0x12345),
        *SETTLE,
        packet(ls0=ls_out(private(8)), ls1=ls_out(ring(12))),
    ]
    model = run(program)
    assert results(model) == [0, 0]
    assert set(model.flag_trace) == {0}
    assert model.mac_regs == [[0] * ENTRIES, [0] * ENTRIES]


# coefficient pointer

def test_coefficient_steps():
    assert coefficient_step(3, 250, 10, CSTEP_FORWARD) == 250
    assert coefficient_step(255, 250, 10, CSTEP_FORWARD) == 0
    assert coefficient_step(250, 250, 10, CSTEP_BACK) == 3
    assert coefficient_step(255, 7, 0, CSTEP_FORWARD) == 0
    assert coefficient_step(0, 7, 0, CSTEP_BACK) == 255
    assert coefficient_step(9, 7, 0, 3) == 9


def test_setcp_is_used_by_the_next_packet_and_steps_with_ysel():
    memory = {0x800 + row: row << 16 for row in range(256)}
    memory[0] = 0x00010000
    program = [
        packet(ls0=ls_ld(ring(0), private(0)), rot=2),
        *SETTLE,
        packet(mac0=mac_setcp(20, 2)),
        packet(mac0=mac_dmul(0, ring(0), acc=0, cstep=CSTEP_FORWARD, ysel=1, yr=ring(0))),
        packet(mac0=mac_dmul(1, ring(0), acc=0, cstep=CSTEP_FORWARD)),
        packet(mac0=mac_dmul(2, ring(0), acc=0, cstep=CSTEP_BACK)),
    ]
    model = run(program, memory)
    assert model.mac_regs[0][0] == 2
    assert model.mac_regs[0][1] == 2 * 21
    assert model.mac_regs[0][2] == 2 * 20
    assert model.coef_pointer[0] == [21, 20, 2]


# case files

@pytest.fixture(scope="module")
def cases():
    entries = gen_cases.package_reg_entries()
    return {case.name: case for case in gen_cases.build_cases(entries)}, entries


def test_case_files_are_current(tmp_path, cases):
    _, entries = cases
    for case in cases[0].values():
        gen_cases.write_case(case, tmp_path, entries)
    committed = gen_cases.ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert mismatch == [] and errors == []


def test_case_file_format():
    widths = {"pkt": 25, "smp": 9, "res": 9, "mem": 12, "chk": 12, "flg": 3, "bnk": 2, "win": 8}
    for path in sorted((gen_cases.ROOT / "tests" / "cases").iterdir()):
        lines = path.read_text().splitlines()
        assert lines[0] == gen_cases.HEADER
        kind = path.suffix[1:]
        body = lines[1:]
        assert all(len(line) == widths[kind] for line in body), path.name
        if kind == "win":
            assert len(body) == 2
            continue
        assert body[-1] == "0" * widths[kind]
        assert all(int(line, 16) >> (4 * widths[kind] - 1) for line in body[:-1]), path.name
        limit = 8192 if kind in ("pkt", "bnk") else 4096
        assert len(body) <= limit


def test_fir_matches_a_direct_filter(cases):
    case = cases[0]["fir"]
    entries = cases[1]
    model = gen_cases.simulate(case, entries)
    outputs, half, _, _ = gen_cases.fir_layout(entries)

    def filtered(channel, n):
        weights = case.filters[channel]
        samples = case.channels[channel]
        return sum(2 * weights[k] * samples[n - k] for k in range(len(weights)))

    expected = []
    for block in range(case.blocks):
        m = case.first_word + block * outputs // 2
        for i in range(outputs // 2 + 1):
            for channel in range(2):
                if i < outputs // 2:
                    word, _ = pack_halves(filtered(channel, 2 * m + 2 * i + 1), filtered(channel, 2 * m + 2 * i))
                else:
                    word = saturate(shift_right_rounded(filtered(channel, 2 * m + outputs - 1), 8), 32)[0] & 0xFFFFFFFF
                expected.append(word)
    assert results(model) == expected


def test_fir_window_keeps_four_slots_busy_without_conflicts(cases):
    case = cases[0]["fir"]
    first, last = case.window
    assert last - first + 1 >= 400
    model = JuraModel(cases[1], case.program.samples)
    for word, value in case.program.memory.items():
        model.write_word(word, value)
    for index, (rot, slots) in enumerate(case.program.packets):
        if first <= index <= last:
            assert slots[0] >> 19 == 1 and slots[1] >> 19 == 1
            assert slots[2] >> 23 and slots[3] >> 23
            banks = [model.ls_regs[s][(slots[s] >> 10) & 0xF] & 3 for s in (0, 1)]
            assert banks[0] != banks[1]
        model.step(rot, slots)


def test_idle_and_partial_windows(cases):
    idle = cases[0]["idle"]
    first, last = idle.window
    assert last - first + 1 >= 400
    assert all(not any(slots) for _, slots in idle.program.packets[first - 4 :])
    partial = cases[0]["partial"]
    first, last = partial.window
    assert last - first + 1 >= 400
    for _, slots in partial.program.packets[first : last + 1]:
        assert slots[2] >> 23 and not (slots[0] or slots[1] or slots[3])


def test_ahb_and_reset_keep_the_loaded_words(cases):
    for name in ("ahb", "reset"):
        case = cases[0][name]
        model = gen_cases.simulate(case, cases[1])
        assert all(model.read_word(word) == value for word, value in case.program.memory.items())
        written = set(model.known_words()) - set(case.program.memory)
        if name == "ahb":
            assert not written
            assert len(case.program.packets) >= 1500
        else:
            assert written and all(0x700 <= word <= 0x7FF for word in written)
            assert not any(0x700 <= word <= 0x7FF for word in case.program.memory)


def test_random_case_uses_every_opcode(cases):
    case = cases[0]["random"]
    ls_codes = {slots[s] >> 19 for _, slots in case.program.packets for s in (0, 1)}
    mac_codes = {slots[s] >> 19 if not slots[s] >> 23 else 0x10 for _, slots in case.program.packets for s in (2, 3)}
    assert set(range(0x20)) <= ls_codes
    assert set(range(0x10)) | {0x10} <= mac_codes
    assert any(slots[0] >> 19 == 7 and slots[1] >> 19 == 7 for _, slots in case.program.packets)
    assert any(slots[0] >> 19 == 8 and slots[1] >> 19 == 8 for _, slots in case.program.packets)
    assert {rot for rot, _ in case.program.packets} == {0, 1, 2, 3}


def test_ahb_and_reset_repeat_without_a_reset(cases):
    for name in ("ahb", "reset"):
        case = cases[0][name]
        model = JuraModel(cases[1])
        for word, value in case.program.memory.items():
            model.write_word(word, value)
        model.run(case.program.packets)
        first = (model.results, model.flag_trace, model.known_words())
        model.results = []
        model.flag_trace = []
        model.run(case.program.packets)
        assert (model.results, model.flag_trace, model.known_words()) == first
        assert first[1][-1] == 0
