..
   ----------------------------------------------------------------------------
   map_01.rst : cell count under three ABC mappings
   ----------------------------------------------------------------------------

====================================
Run map_01: Cell Count by ABC Script
====================================

1 Run
=====

The sign-off size check counts 171,330 cells (buffers and ties aside)
against its bar of 150,000, which is 1.5 times the specification's ceiling
of 100,000. The RTL is frozen, so only the mapping can move that figure.
The synthesis of ``flow/config.mk`` was repeated in scratch folders with
two settings changed, one at a time and together. No later stage was run
on these netlists.

=======  ==========  ==================================================
Variant  ABC_AREA    Cells barred in mapping
=======  ==========  ==================================================
base     1           ``*x1p*``, ``*xp*``, scan flops, clock gates, DFFHQx4
A        1           scan flops, clock gates, DFFHQx4, HB delay cells
B        0           as base
C        0           as A
=======  ==========  ==================================================

``ABC_AREA = 1`` selects the flow's ABC script that maps for delay (with
buffering and sizing), and ``ABC_AREA = 0`` the other one, which maps with
``&if`` and ``&nf`` and leaves sizing to the flow. Timing was read on each
netlist with the slow-corner libraries, the functional SDC and no placement,
so only large differences count.

2 Results
=========

The cell counts come from the netlists and the areas from Yosys's
statistics (macros included). The start utilization adds the scan flops'
growth measured on the base netlist (2,327 um2) and divides by the frozen
core of 61,618 um2.

=======  ========  ==========  =========  ===========  ==========  ===========
Variant  Cells     Counted     Inverters  Area (um2)   Start util  WNS (ps)
=======  ========  ==========  =========  ===========  ==========  ===========
base     180,574   171,334     27,884     30,478       53.2%       -90.6
A        186,639   177,969     29,549     26,874       47.4%       not run
B        146,460   135,304     19,795     27,431       48.3%       -135.6
C        143,548   133,285     20,172     24,753       43.9%       -443.7
=======  ========  ==========  =========  ===========  ==========  ===========

"Counted" leaves out buffers and ties, as the size check does. The WNS of
base and B is one output (``res_valid``) that has no buffer before
placement. C fails on 183 endpoints, because the weak ``xp`` cells sit on
core_clk paths.

3 Decision
==========

Variant B would pass the size check by a margin of 14,700 cells with no
internal path lost before placement. It was not taken. It lowers the area
by 10%, and the outline is fixed at RTL freeze (die 309.42 x 206.28 um), so
the start utilization would fall to 48.3%, outside the specification's 53%
(the project's check allows 0.5 points). The size check therefore stays
open with the base mapping, and B is the first change to make if the
outline is derived again from a new synthesis.
