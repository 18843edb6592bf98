.. ---------------------------------------------------------------------------
.. t30_p29_view_derates.rst
.. Run P29: derated tile views, tile clock delay
.. ---------------------------------------------------------------------------

==========================================================================
Run P29: Derated Tile Views and a Tile Clock Delay
==========================================================================

1. Cause
========

On the sign-off views of T30 and P28 the flat timing missed a functional
recovery by 0.056 ns at the slow corner, from ``u_reset_sync.stage2_q``
through the top's reset fanout and ``u_tile2``'s reset tree to
``u_setup.product_valid``, where the top's sign-off met the same path at
``u_tile2/rst_n`` by 0.147 ns. Both read the same arrival at the tile's
pin (7.844 ns). The difference lay in the view's setup value at ``rst_n``,
1.137 ns at 0.217 ns of slew, against 1.340 ns in the flat run.
``write_timing_model`` leaves the 5% derates of the tile's constraints
out of its check values. The tile's own timing of the same path, run
once with the derates and once without them, gives 1.376 ns and
1.157 ns (2.775 ns against 2.642 ns of reset tree, 1.641 ns against
1.727 ns of clock). The top's derates reach the view's delay arcs but no
check value, since no ``-cell_check`` derate is set.

2. Change
=========

- ``flow/view_derate.tcl``: every setup and hold value of the routed
  tile's views is raised by what the derates change at its pin and edge,
  taken from the pin's worst slack with and without the derates, net of
  the change at the input delays' reference pin. On T30 the shifts are
  0.100 to 0.219 ns at the slow corner and 0.041 to 0.092 ns at the fast
  corner, the largest at ``rst_n``. The early views from the clock tree
  are written as before, byte for byte, so the top's stages up to routing
  stay current.
- With those views, P28's routed top read ``u_tile2/rst_n`` at -0.07 ns and
  ``u_tile3/scan_in[5]`` at -0.05 ns on P28's sign-off extraction. The
  repair stages from P28's routed database (``eco``, ``eco_wires``,
  ``eco_signoff``) ran again on the new views. The reset path then met at
  every tile pin. The tile scan inputs of ``u_tile3`` did not: -0.275 ns
  on the flow's extraction after the inverter chains.
- The sign-off repair stage gains a step ahead of the inverter chains:
  ``sg13g2_buf_2`` ahead of a tile's clock tap, one at a time, while the
  tile's inputs miss the 0.10 ns margin, its outputs keep room, and the
  delay stays within 0.35 ns. ``u_tile3`` took 3 buffers (+0.234 ns at the
  slow corner), ``u_tile2`` 2 (+0.190 ns), and the other two tiles none.
  This departs from the specification's clock section, which balances
  tile and top registers. The review findings 49 to 53 state what that
  costs.
- The antenna rounds no longer split clock nets. In the second version
  of the stage, a chain of three buffers on the wire from a leaf driver of
  ``u_result_merge``'s gated clock to a clock slew buffer 1 mm away delayed
  four registers by 0.64 ns and broke hold by 0.074 ns.
- The inverter step's threshold multiplied the path slack by 1e9, but
  OpenROAD gives it in ns, so only negative paths were taken. It now
  compares in ns.

3. Trials not kept
==================

- The tile scan input chains rebuilt with evenly spaced inverters, at
  most 500 um apart (8 to 10 an input): -0.19 ns on the flow's extraction.
  The chains are limited by their wire at about 0.32 ns/mm, and more
  stages added their own delay. The script is not in the tree.
- The inverter chains alone, without the clock delay: -0.275 ns.

4. Results
==========

Flow (``build/jizera_sme/logs``): ``eco`` 671 s, ``eco_wires`` 626 s,
``eco_signoff`` 768 s. The last step changed 57 cells, rerouted 59 nets
and added 5 tile clock buffers and 30 inverters, with 0 router markers
and 0 antenna nets. The final stage read +0.03 ns setup at the slow
corner and +0.03 ns hold at the fast corner.

Sign-off of the top (``signoff run signoff/jizera_sme.toml -j 10
--record``, 10:41 to about 11:28 UTC, on the views of T30 with the derate
shifts):

- SIGNOFF OPEN jizera_sme, 28 checks passed; only drc is open, on the
  listed density items.
- Setup +0.126 ns at ``u_tile3/scan_in[5]`` from ``scan_in[23]``. The
  reset path into ``u_tile2`` is at +0.428 ns.
- Hold +0.0035 ns at the fast corner, from ``reg_wdata[14]`` to
  ``access_wdata[14]``.
- clocks 16 of 16, antenna 1 of 1, LVS 14 of 14, IR drop 2 of 2,
  17.39 mW.
- Mutants: the same three survivors.

While the sign-off ran, the tile's views were written again twice (the
block view trial below rebuilt them). They were rewritten from the same
sources to the same bytes, checked by SHA-256. The stages that read
timing had ended before that.

``make flat-timing`` on the sign-off views of T30 and P29 passed in both
modes at both corners. Its worst functional setup is +0.144 ns at the
slow corner and its worst hold +0.004 ns at the fast corner
(``t30_p29_flat_timing.txt``). The project's own checks (check-targets,
scan-shift-tile, scan-shift-top, four-state, clock-report,
readout-probe) passed on P29.

5. Open
=======

- Hold at the top's fast corner is +0.0035 ns (sign-off) and +0.004 ns
  (flat) at ``access_wdata[14]``. The sign-off repair stage does not time
  the fast corner.
- The block's hand-off Liberty view leaves the same derates out of its
  check values. A first use of the derate shifts there stopped on a port
  whose clock could not be found (``seed_data[60]``), and was taken back.
  The hand-off views are still those of P23.
- The clock report reads the tree of the clock tree stage, before the tile
  clock buffers. Findings 49 to 53 of the review table are not mended.
