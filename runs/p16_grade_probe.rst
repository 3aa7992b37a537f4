p16: release 1.1's routed layout timed at 7.5 ns
================================================

Before any change for the 133 MHz grade, the routed layout of release 1.1
(``build/eco1/pnr/results/eco1.odb``, the layout of run p15) was timed with
the grade's functional SDC (``constraints/grade_133mhz/func.sdc``: 7.5 ns,
0.225 ns setup uncertainty, the same port budgets in ns). Wires were
extracted with the kit's rules as in every flow stage, at both corners.
``make probe-133mhz`` runs the script (``flow/probe_period.tcl``) and groups
the failing ends with ``scripts/timing/end_classes.py``.

.. code-block:: text

   setup slow  worst   -1.094 ns  total  -143.503 ns  failing ends 499
   hold  slow  worst    0.245 ns  total     0.000 ns  failing ends 0
   setup fast  worst    1.776 ns  total     0.000 ns  failing ends 0
   hold  fast  worst    0.069 ns  total     0.000 ns  failing ends 0

The plan's first estimate, which moved release 1.0's end slacks by the
shorter period, was about 520 ends and -1.04 ns. The classes:

.. code-block:: text

   ends below 0.000 ns: 499 in 14 classes, worst -1.094 ns
     ends    worst     total  class
       32   -1.094   -25.095  u_dmem.ahb_read_data[]/D
      196   -0.918   -81.203  u_dmem.g_capture[].g_unit[].captured[]/D
       19   -0.829    -2.861  g_ls[].u_ls.m_value[]/D
       88   -0.678   -17.642  u_stream_out.g_entry[].data[]/D
        9   -0.488    -2.284  g_mac[].u_mac.m_b[]/D
       22   -0.462    -4.267  u_dmem.g_bank[].u_bank.u_macro/A_DIN
        1   -0.283    -0.283  g_mac[].u_mac.m_a[]/D
        1   -0.269    -0.269  u_ahb.saturation[]/D
      107   -0.199    -8.778  g_ls[].u_ls.u_private.entry/D
       11   -0.080    -0.476  g_mac[].u_mac.u_private.entry/D
        2   -0.075    -0.109  g_mac[].u_mac.w_word[]/D
        9   -0.054    -0.185  g_mac[].u_mac.x_word[]/D
        1   -0.030    -0.030  u_dmem.deferred_data[]/D
        1   -0.021    -0.021  u_port.port_header[]/D

What limits each class
----------------------

The bus read word (``u_dmem.ahb_read_data``) selects among six macros
before its register, so its path is the SRAM access and about 600 µm of
wire and multiplexer. The load capture registers miss because almost every
``A_DOUT`` pin drives one ``sg13g2_buf_1`` through a long wire to registers
that the placer put far from the pin, and because the clock leads them at
the macro by only 0.02 to 0.23 ns (the script's table of arrivals: macro
clock at 1.84 to 1.89 ns, its capture registers at 1.91 to 2.12 ns).

The operand classes (``m_value``, the OUT word into the result FIFO,
``m_b``, ``m_a``) and the store data into ``A_DIN`` all start at the
packet in the port register and run through decode and the register read.
The worst ``m_value`` path has 18 cells and ends on an ``sg13g2_o21ai_1``
driving 110 fF at 1.66 ns of slew, which alone costs about 1.3 ns of delay
and 0.3 ns of setup: a layout repaired for 8.695 ns, not a logic depth that
7.5 ns rules out.

Paths that start at the data-bank capture registers have at least 3.4 ns of
slack (into ``x_value``); those that start at the coefficient capture
registers have only 0.18 ns (the multiply into ``w_word``). Paths into the
address and enables of every macro have at least 0.09 ns (``A_MEN``), the
address more than 0.6 ns.

Consequences for the grade
--------------------------

- Bus read: one capture register at each macro and the select a cycle
  later, as the plan asks.
- Load capture: registers beside the pins, and a clock lead of at least
  0.3 ns at each macro. For the data banks the lead is taken from the
  capture side (their registers' clock is delayed), which costs nothing
  downstream. For the coefficient banks it is taken from the macro side
  (their clock is made early), because the multiply behind their capture
  registers has no room. The paths into the coefficient macros have the
  room that an early clock takes.
- The operand, store-data and pointer-update classes are worked on in the
  RTL (R stage) and by placement and sizing at the new period.

Not checked here: hold after the grade's changes, and the shift mode.
