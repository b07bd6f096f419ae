..
   ----------------------------------------------------------------------------
   drc_01.rst : deck trials on the power grid before routing
   ----------------------------------------------------------------------------

=================================
Run drc_01: Power Grid Deck Trial
=================================

1 Run
=====

The finish and GDS stages had never run, so both were tried on the
global-route database of cts_02 before the first detailed route could end.
Its cells were filled by ``flow/finish.tcl``, streamed by the commands of
the gds stage, and judged by ``signoff run signoff/mtr.toml --only drc``
with the database and GDS given as variables. The layout has no detailed
wires, so only the cells, fill and power grid are judged.

The first try of the finish script stopped at the fill with
``[ERROR DPL-0050] No fillers found for SLVTN``. The placer fills beside
each cell with fill of the same threshold flavor, so both the LVT and the
SLVT decap and filler cells are now offered.

2 Result
========

The deck ran on 131 of the die's 651 windows and failed two rules that
stock blocks do not break::

  fail rule/M6.W.2: 455 of 'Max. vertical width of M6 : 640nm'
       at (234.66, 112.56) in mtr, (234.85, 114.56) in mtr, ...
  fail rule/V7.M7.EN.1: 93 of 'Min. enclosure of V7 by M7 on at least
       two opposite sides : 11nm' at (116.05, 48.98) in mtr, ...

Each marker lies where an M5 strap crosses an M8 strap (x = 234.66 um is an
M5 strap and y = 112.56 um an M8 strap). The grid joined M5 to M8 with one
via stack, and the stack's M6 and M7 pads took the height of the M8 strap,
1.536 um against the 640 nm maximum on M6.

3 Fix
=====

M8 is now reached through M7 straps (0.544 um, a VDD and VSS pair every
10.8 um), joined to M6 and to M8 by via arrays at a 78 nm cut pitch
(``flow/pdn_grid.tcl``). The grid of the same database was ripped up and
built again with the new definitions, then filled, streamed and judged in
the same way.

==================  ===========  =================  ==============
Grid                M6.W.2       V7.M7.EN.1         Judged markers
==================  ===========  =================  ==============
M5 to M8 stacks     455          93                 548
M7 straps           0            0                  0
==================  ===========  =================  ==============

Both runs took 27 minutes with two threads. The markers in rules that stock
blocks also break, which the check does not judge, rose from 57,608 in 11
rules to 87,739 in 12. M7 now carries about a tenth of its tracks as power,
where global route had used under 1% of it for signals. The routed layout
has not been judged yet.
