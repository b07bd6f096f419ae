..
   ----------------------------------------------------------------------------
   runs.rst : table of the implementation runs of mtr
   ----------------------------------------------------------------------------

=============
MTR Run Table
=============

Runs place_01 to place_05 stopped after placement, cts_01 and cts_02 after
global route, and route_01 in its second detailed-routing iteration, so
DRC is not measured by the sign-off deck yet. Timing is at SS with the
functional SDC and 5% derate. The placement runs have ideal clocks and
placement parasitics, and cts_01 and cts_02 a built tree and global-route
parasitics. Hold is at FF, taken before global route in cts_01 and after
it in cts_02. The DRC column of route_01 gives the router's own count.
SRAM paths rest on the macros' typical-only view (estimates). Area is the
placed standard-cell area, and the macros add 7,629 um2. Util is the
standard-cell and macro area over the core.

==========  =========  ============  ===========  ==========  ====  ========  ====  ==========
Run         Stage      WNS (ps)      TNS (ps)     Hold (ps)   Ovfl  DRC       Util  Area (um2)
==========  =========  ============  ===========  ==========  ====  ========  ====  ==========
place_01    placement  -191.8        -19,564.6    not run     n/a   not run   52.9  24,452
place_02    placement  -342.5        -16,945.5    not run     n/a   not run   53.9  25,037
place_03    placement  -0.7          -0.7         not run     n/a   not run   52.8  24,360
place_04    placement  -4.6          -5.2         not run     n/a   not run   53.0  24,999
cts_01      glob. rte  -155.3        -2,828.3     -67.6 (FF)  0     not run   n/a   n/a
place_05    placement  -2.1          -2.1         not run     n/a   not run   53.0  25,009
cts_02      glob. rte  +0.2          0.0          +4.5 (FF)   0     not run   55.7  n/a
route_01    det. rte   not taken     not taken    not taken   0     46,114    55.7  n/a
signoff_01  sign-off   not judged    not judged   not judged  n/a   not run   n/a   n/a
==========  =========  ============  ===========  ==========  ====  ========  ====  ==========

The runs are described below.

==========  =================================================================
Run         What changed and what it decided
==========  =================================================================
place_01    first placement of the full RTL (commit e36038a); found four
            failing groups that were repaired in the RTL (place_01.rst)
place_02    port registers held at their pins and every cell seeded in its
            unit's planned region; the spread start made repair add 79% of
            area and the fit-sum multipliers went wire-bound, so the seeding
            was dropped (place_02.rst)
place_03    port registers at their pins, stock padding, repair_timing after
            repair_design (place_03.rst)
place_04    place_03's scripts through ``make`` from a clean build on the RTL
            of commit 785633c, with scan_en released for repair_design so that
            its buffer tree is built (place_04.rst)
cts_01      first clock tree, repair and global route from place_04; hold
            and setup fail after the tree: spread behind the clock gates,
            SRAM clock pins loading their leaf nets, and the reset input's
            delay counted from the built tree (cts_01.rst)
place_05    place_04 with the scan chains ordered by clock branch before
            location (cts_02.rst)
cts_02      tree with a buffer for each SRAM clock pin, reset delays from the
            ideal edge, repair after global route with scan_en released for
            repair_design; setup and hold met at global route (cts_02.rst)
route_01    detailed routing of cts_02 with 6 threads: 46,114 violations
            after the first iteration, memory at the machine's 47 GB and
            then swap; stopped in the second iteration (route_01.rst)
signoff_01  whole sign-off without a final database (SIGNOFF OPEN, every
            miss pending) and on cts_02's global-route database: netlist,
            placement, macro and grid checks pass, timing and decks cannot
            run without wires (signoff_01.rst)
==========  =================================================================
