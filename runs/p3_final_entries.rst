p3: twelve register entries
===========================

The RTL at e1d603f sets 12 register entries: 29,911 cells, 5,154 flops and 170
clock gates, 489,815 µm² of cells after synthesis. Run from a clean clone of
commit c00b44a, ``make ci-flow place groute-trial ci-equivalence`` took 57 s,
synthesis and equivalence included.

Outline
-------

The buffers of synthesis are taken out and every flop is counted at the area
of the scan flop that replaces it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, scan flops counted
     - 549,154 µm²
   * - macros
     - 417,857 µm²
   * - core target, 417,857 + 549,154 / 0.53
     - 1,453,995 µm²
   * - core, width rounded up to 0.48 µm sites and height to 3.78 µm rows
     - 1,525.44 x 956.34 µm
   * - die, with 12.48 µm margins east and west and 7.56 µm north and south
     - 1,550.40 x 971.46 µm (1.596:1)
   * - utilization
     - 52.8%
   * - macro block, south-centred
     - 863.28 x 621.46 µm at x = 343.68 µm

Placement
---------

The floorplan check passed on the stitched and on the repaired placement.
Densities of the rows after repair are 63.8% in the north band, 62.9% on each
side and 66.2% in the channel, against 63.6% over the whole core. All 288 pins
stand on the north edge in the pin order. The chains are seven of 722 core
flops and one of 100 fabric flops. The scan enable reaches its 5,324 loads
(5,154 flops and 170 clock gates) through 967 buffers that timing-driven
placement put in, 16 deep at most, and no net of that tree drives more than
eight.

Setup slack is -0.099 ns, on one endpoint:

.. code-block:: text

   u_port.g_slot[0].slot[13] -> slot decode -> g_ls[0].u_ls.m_value[8]/D
   arrival 8.010 ns, required 7.911 ns
   a 0.153 pF net on buf_1 (0.97 ns slew) and a 0.203 pF net on inv_1

Both weak drivers are for setup repair after the clock tree. The fabric clock
has 6.74 ns to spare, and the asynchronous group 0.369 ns.

Trial global route: 241 tracks over on 173 gcell edges, all with free tracks.
The gap between the macro columns holds 144 of them, then the east side near
the block's top corner. With Metal2 and Metal3 adjusted by 0.5 and 0.4 the
overflow is 25, and by 0.4 and 0.3 it is 12, still at the block's top corners.
Run p4 tried to move it.

Checks
------

- The checks of the stitched placement passed. The one endpoint that the
  timer lists as unconstrained is the first stage of the core reset
  synchronizer, whose only path, from ``rst_n``, is bounded by
  ``set_max_delay`` and has no hold check by design.
- Each of the four faults that ``make ci-flow`` must catch was planted once
  in a scratch copy and stopped it: the packet outputs' max delay taken out of
  the SDC, a port in the SDC that does not exist, data bank 0 moved onto
  bank 2, and one flop's VDD pin cut.
- The stitched netlist is equivalent to the RTL, with ``scan_en`` and
  ``test_mode`` held at 0 and the scan outputs taken off.
- Sign-off's early run on the stitched DEF passed sdc, constrained and
  exceptions, and its placement, macros and grid checks passed on the
  repaired DEF. Both ran from a scratch configuration, because the project
  has no ``signoff/jura_dsp.toml`` yet, so ``make ci-early`` fails for now.

Not checked here: hold, clock tree, routing, IR drop, and the scan shift
simulation through the chains.

The picture in ``doc/img/placement.png``, the density of the repaired
placement in bins of 20 µm over the macro block, is from this run (``make
placement-picture``).
