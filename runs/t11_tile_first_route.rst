.. ---------------------------------------------------------------------------
.. t11_tile_first_route.rst
.. Tile run T11, first routed tile and its sign-off
.. ---------------------------------------------------------------------------

===========================================
Run T11: First Routed Tile and Its Sign-off
===========================================

1. Flow
=======

The placement of T06 was given a clock tree repeated every 200 um (run
T10), repaired for setup and hold at the slow and fast corners with a hold
margin of 0.03 ns, and routed globally from the tree. Global routing used
the full count of router rounds with the adjustments of the placement
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), repaired timing once more
on the routed estimate, routed the repaired netlist afresh and added 57
antenna diodes. Plain fill cells were placed before detailed routing, which
ran on eight threads. The final database and DEF were written before
extraction, and the GDS was streamed from the DEF by KLayout with the kit's
cell layouts.

The following table gives the figures of each stage. Timing at the tree and
at global route rests on estimated wires. The final figures rest on the
kit's nominal extraction rules at both corners, so they are the flow's and
not sign-off's.

=============================  ================  ================  ================  ================
Figure                         clock tree        global route      detailed route    final
=============================  ================  ================  ================  ================
setup WNS / TNS, slow, ns      -1.380 / -309.7   -1.787 / -274.2   -                 -1.563 / -249.1
hold WNS slow / fast, ns       0.157 / 0.015     0.201 / -0.012    -                 0.210 / 0.049
setup WNS, fast, ns            2.493             2.524             -                 2.329
insertion delay, slow, ns      1.590 to 2.125    1.621 to 2.229    -                 1.461 to 1.997
insertion delay, fast, ns      0.778 to 1.107    0.785 to 1.108    -                 0.654 to 0.908
clock skew, setup, slow, ns    1.223             1.259             -                 1.215
overflow                       -                 0                 -                 -
router violations              -                 -                 0                 -
antenna nets                   -                 57 diodes         0, 14 diodes      -
signal wire, mm                -                 4,142 (estimate)  3,259             -
cells without fill             39,261            39,346            39,360            39,360
run time, s                    584               817               3,887             about 60
=============================  ================  ================  ================  ================

The insertion delay is the spread of the register clock pins' arrivals, the
earliest with the early derate and the latest with the late one. The skew is
the timer's, which counts the clock gates' pins too, and so it reads more
than the registers' spread. The fill cells (52,249) are left out of the
cell count. Detailed routing ran on eight threads and the other stages on
four.

2. Timing
=========

Setup is missed by 1.563 ns at the slow corner, against -0.567 ns at
placement with ideal clocks. Every clock gate sits near the root of its
branch, so a gate's enable is launched about one branch's insertion delay
(about 1 ns) after the gate's own clock, and the three enables of the
select minima lead::

     slack  startpoint                                          endpoint
    -1.563  g_lane[1].u_lane.key[1]$_DFF_PN0_                   u_select.g_minimum[0].u_gate.u_cell (gating check)
    -1.530  g_lane[1].u_lane.key[1]$_DFF_PN0_                   u_select.g_minimum[2].u_gate.u_cell (gating check)
    -1.359  g_lane[0].u_lane.u_ax.g_digit[2].negative$_DFF_PN0_  g_lane[0].u_lane.key_ax_sum[38]$_DFF_PN0_
    -1.230  g_lane[0].u_lane.key[1]$_DFF_PN0_                   best_b[31]$_DFF_PN0_

The compare of each lane key with the station minima is 24 cells deep and
misses by about 0.8 ns even with ideal clocks, so the select unit's RTL must
split it. The fourth path, the Booth product into a lane's key sum, carries
an ``sg13g2_buf_2`` at a fanout of 8 (0.70 ns), which the repair at global
route did not resize. Hold is met at both corners with 0.049 ns to spare at
the fast corner.

3. Routing
==========

Global routing ended without overflow on the full count of rounds. With the
top's bound of five rounds the same route kept an overflow of 10 (5 on
Metal3 and 5 on Metal5), so the bound is kept for the top alone. The
detailed router went from 15,704 violations after its first iteration to
2,928, 2,523 and then 0 after the seventh. The antenna check then found 9
nets over the rule, and one round of 14 diodes and a second route cleared
them.

A first pass of this stage reached the same figures, but its report then
failed on a wire length that the database gives only as a pointer, and the
make rule deleted the stage's database with it. The stage now reads its
figures from the router's own log before it writes the database. The second
pass repeated every violation count of the first, at eight threads.

.. image:: pictures/tile_routed.png

The picture shows Metal2 (green), Metal3 (red), Metal4 (blue) and Metal5
(orange) of the routed tile. The power straps run on Metal4 and Metal5 every
50.4 um.

4. Sign-off
===========

Sign-off ran on the final database, DEF and GDS in three parts, each with
its own output folder: bench, coverage and mutants, then every other check
but the decks, then the decks. No single run of all checks was made, so no
verdict covers the tile as a whole. The following table gives the result of
each check.

=============  ==========  ==================================================
Check          Result      Figure or item
=============  ==========  ==================================================
bench          pass        12 runs, through the top's bench in all four tiles
coverage       pass        lines 99.6%, branches 97.9%
mutants        pass        28 of 30 and 20 of 20 in control logic; survivors
                           in the issue's term set and an unreset
                           ``u_select.close_valid``
design, lock   pass
size           pass        32,075 cells at synthesis
structure      fail        25 inputs drive nothing
crossings      pass
equiv, rtl     pass        compared with ``scan_en`` at 0
gatesim        pass        24 runs
placement      pass        39,360 cells, 63.8% of the core
grid           pass
routing        pass        0 router violations, no opens or shorts,
                           3,259 mm of wire, 330,150 vias
antenna        pass
power          pass        7.83 mW on the workload, 4.34 mW of it clock
ir             pass        0.035% (0.42 mV), against 1.5%
corners        pass
parasitics     pass
slack          fail        setup -2.077 ns in func at the slow corner,
                           490 endpoints, -407.5 ns; hold +0.042 ns
clocks         pass        latency 1.817 ns, skew 0.364 ns, port skew
                           0.235 ns, clock slew 77.7 ps
electrical     fail        fanout 32 and 16 on two clock buffers; slew
                           3.041 ns on 4 pins; 302.1 fF on one pin
sdc            pass
constrained    pass
exceptions     pass
record         error       runs/signoff.csv has no row for the tile
drc            pass        main and extra rules, no marker; density not
                           checked
lvs            pass        9 of 9 items, opens, shorts, ports and devices
=============  ==========  ==================================================

Each failing item stands in the pending list with its figure and cause.
The decks took 43 minutes, most of it in the extra rules.
Sign-off's setup slack is 0.51 ns worse than the flow's, because it
extracts with the maximum RC (the kit's rules with 12% more capacitance)
where the flow used the nominal rules. Hold agrees within 7 ps. The fanout
of the two clock buffers is the tree builder's: a gated net of 16 or 32
sinks gets a single buffer, whatever the cluster size. These two nets and
the four slew pins are to be mended by an ECO on the routed database, and
the setup misses by the select unit's RTL.
