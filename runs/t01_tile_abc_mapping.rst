.. ---------------------------------------------------------------------------
.. t01_tile_abc_mapping.rst
.. Tile run T01, technology mapping
.. ---------------------------------------------------------------------------

===========================================
Run T01: Tile Mapping with the Delay Script
===========================================

The first runs of the tile on its full RTL used an ABC script that maps for
delay with ``map -B 0.9`` after ``dch``. The placed tile missed the period by
6.8 ns, and the worst paths ended in the lanes' key register::

     slack  depth  startpoint                                 endpoint
    -6.831     91  g_lane[0].u_lane.key_scale[1]$_DFF_PN0_/Q  g_lane[0].u_lane.key[30]$_DFF_PN0_/D
    -5.541     72  g_lane[1].u_lane.key_scale[1]$_DFF_PN0_/Q  g_lane[1].u_lane.key[60]$_DFF_PN0_/D
    -5.514     51  u_setup.sum_first$_DFF_PN0_/Q              g_station[0].u_station.spread_triple[33]$_DFF_PN0_/D

A depth of 91 for one 61-bit carry-propagate addition shows that the prefix
adder of the RTL had been remapped into a ripple chain. The same RTL, read
with ``synth -noabc`` and mapped by ``&nf`` on the structure that Yosys
builds, kept the prefix structure. Synthesis of the tile then gave the
following counts.

=====================  ==================  =================
Figure                 delay map (T01)     &nf map (T02)
=====================  ==================  =================
logic cells            34,469              29,475
ABC buffers            9,309               1,630
cell area, um2         not recorded        543,111
placed WNS, ns         -6.831              -0.571
=====================  ==================  =================

The flow's ABC script is now ``strash; &get -n; &nf -D 5500; &put`` followed
by buffering and sizing, and generic ABC is left out of ``synth``. The 5.5 ns
target leaves room for wires, scan muxes and OCV.
