..
   ----------------------------------------------------------------------------
   interface.rst : ports, registers and access outcomes of mtr
   ----------------------------------------------------------------------------

=============================
MTR MIP-Track Rejector: Ports
=============================

1 Clocks and resets
===================

The block has two asynchronous clock domains. Every port belongs to one of
them, as listed below.

============  ===  =====  ============  =====================================
Port          Dir  Width  Domain        Description
============  ===  =====  ============  =====================================
core_clk      in   1      core          1.125 GHz core clock, south edge
core_rst_n    in   1      (async)       core reset, active low
fab_clk       in   1      fab           400 MHz fabric clock, north edge
fab_rst_n     in   1      (async)       fabric reset, active low
scan_en       in   1      core and fab  scan shift enable, 0 in function
scan_in       in   16     core and fab  chain inputs (chain 15 on fab_clk)
scan_out      out  16     core and fab  chain outputs
============  ===  =====  ============  =====================================

Reset lengths and latencies are given in the Specification, section 8.

2 Hit stream (west edge)
========================

The hit stream is a valid/ready interface on ``core_clk``. A word transfers in
each cycle in which ``hit_valid`` and ``hit_ready`` are both high. The source
must hold a word and its flags stable while ``hit_valid`` is high and
``hit_ready`` is low. ``hit_valid`` may fall before its word transfers.

==========  ===  =====  =========================================================
Port        Dir  Width  Description
==========  ===  =====  =========================================================
hit_valid   in   1      word valid
hit_ready   out  1      registered; low while the core domain is in reset
hit_sop     in   1      first header word
hit_eop     in   1      last word of the event
hit_data    in   32     header or hit word (Specification, section 3.1)
==========  ===  =====  =========================================================

The framing rules, including words outside an event, are in the
Specification, section 3.1.

3 Result link (east edge)
=========================

The result link is a credit link on ``core_clk``.

===========  ===  =====  ======================================================
Port         Dir  Width  Description
===========  ===  =====  ======================================================
res_valid    out  1      one cycle per result word; low in core reset
res_data     out  16     result word (Specification, section 6.3)
res_credit   in   1      one cycle high returns one credit; registered at the pin
===========  ===  =====  ======================================================

The sender holds four credits after a core reset. ``res_data`` is only
meaningful in a cycle with ``res_valid`` high.

4 AHB-Lite slave (north edge)
=============================

4.1 Ports
---------

The slave is on ``fab_clk``. Outputs are registered, so every transfer to the
slave has at least one wait state.

==============  ===  =====  =================================================
Port            Dir  Width  Description
==============  ===  =====  =================================================
ahb_hsel        in   1      slave select
ahb_haddr       in   16     byte address
ahb_htrans      in   2      transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite      in   1      write
ahb_hsize       in   3      must be 2 (word)
ahb_hburst      in   3      ignored; every beat is handled alone
ahb_hprot       in   4      ignored
ahb_hwdata      in   32     write data, in the data phase
ahb_hready      in   1      bus ready; an address phase completes when high
ahb_hreadyout   out  1      slave ready
ahb_hrdata      out  32     read data, valid with an OKAY completion
ahb_hresp       out  1      0 OKAY, 1 ERROR (two cycles)
==============  ===  =====  =================================================

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get a
zero-wait OKAY. An ERROR response takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high.

A transfer ends with ERROR and has no effect when

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the map below,
* it writes a read-only register,
* it writes a register of class T while ENABLE is set or the core is not idle,
* the core domain is in reset, as seen by the slave, before the core answers,
* the fab domain is in reset (section 5).

The fab side decides the size, alignment, address and read-only cases
without a request to the core. The core decides the class T case and answers
with an error. ``ahb_hrdata`` is 0 except in the last cycle of an OKAY read.
At 400 MHz ``fab_clk`` and 1.125 GHz ``core_clk``, a read or write that
reaches the core completes after five or six wait states when its address
phase comes two or more cycles after the last cycle of the previous transfer
to the slave. Closer to that transfer, the bridge first finishes the
previous handshake. An address phase in the cycle right after it, or in the
last cycle of a transfer that ended with ERROR, gives five to seven wait
states, and one in the last cycle of an OKAY transfer gives six to eight. A
transfer that the core refuses has the same wait states, and the first
cycle of its ERROR response, in which ``ahb_hreadyout`` is also low, comes
after them.

4.2 Register map
----------------

All registers are 32 bits wide and reset by ``core_rst_n``, except that a
fab reset leaves them unchanged. Unused bits read 0. Class R is read-only, W
is writable at any time, and T is writable only while ENABLE is clear and
STATUS.IDLE is set.

=======================  ==========  =====  ================================
Address                  Name        Class  Fields
=======================  ==========  =====  ================================
0x0000                   CONTROL     W      [0] ENABLE
0x0004                   STATUS      R      [0] IDLE, [1] ENABLE
0x0008                   NOISE       T      [17:0] NOISE_THRESHOLD
0x000C                   MIN_HITS    T      [5:0] MIN_HITS
0x0010                   FIT         T      [15:0] FIT_THRESHOLD
0x0014                   VETO        T      [4:0] VETO_THRESHOLD
0x0018                   CLEAR       W      write clears every counter; reads 0
0x0020                   GEOM_ADDR   T      [8] odd-layer memory, [7:0] word
0x0024                   GEOM_LOW    T      [31:0] low half of the next entry
0x0028                   GEOM_HIGH   T      write stores ``{data, GEOM_LOW}``
                                            and increments GEOM_ADDR [8:0];
                                            reads 0
0x0040 + 4k, k = 0..12   counters    R      [31:0] count, wrapping
0x0400 + 16L + 0         DEPTH[L]    T      [11:0] layer depth z
0x0400 + 16L + 4         RADIUS[L]   T      [11:0] containment radius
0x0400 + 16L + 8         RECIP[L]    T      [15:0] reciprocal spacing
0x0400 + 16L + 12        WINDOW[L]   T      [27:16] EXTEND_WINDOW, [11:0]
                                            SEED_WINDOW
=======================  ==========  =====  ================================

A GEOM_HIGH write stores the entry at the address before the increment.
STATUS.IDLE, and the class T check, use the idle state of the previous core
cycle. A counter shows an event two cycles after it. ISOLATED shows a hit
five cycles after HITS does, and SLOT_OVERFLOWS six. SEEDS and
SEED_OVERFLOWS show a seed twelve cycles after HITS shows its base hit.
TRACKS adds the count of each sent result, and VETOES counts sent results
with the veto set.

STATUS.IDLE is set when no event is in ingest, in extension, in the fit or
event queue, or waiting for a credit. The counters are listed below, by
index ``k``.

===  ===============  =======================================================
k    Name             Counts
===  ===============  =======================================================
0    EVENTS           header-0 words accepted
1    HITS             hit words accepted inside events
2    NOISE_DROPS      hits below NOISE_THRESHOLD
3    ORDER_ERRORS     hits with a layer below the previous hit's
4    ISOLATED         isolated hits
5    SLOT_OVERFLOWS   isolated hits beyond 32 in a layer
6    SEEDS            seeds queued
7    SEED_OVERFLOWS   seeds beyond 16 in an event
8    TRACKS           accepted tracks in sent results
9    VETOES           sent results with the veto set
10   EXTEND_BUSY      core cycles with an event in extension
11   EXTEND_STALL     of those, cycles with the stall high
12   DISCARDED        words accepted outside an event without hit_sop
===  ===============  =======================================================

5 Resets and the AHB port
=========================

A read returns the value at the time the core side takes the request. The
outcomes around resets are given below.

==========================================  =================================
Case                                        Outcome
==========================================  =================================
transfer while the fab domain is in reset   ERROR, no effect
transfer in its data phase when the fab     ERROR; a write may or may not
domain enters reset                         have taken effect
transfer while the core domain is in reset  ERROR, no effect
transfer in flight when the core domain     OKAY or ERROR, whichever of the
enters reset                                answer and the reset reaches the
                                            slave first
first transfer after a fab reset ends       normal, once the slave has left
                                            reset (two fab_clk edges after
                                            the pin); before that, ERROR
first transfer after a core reset ends      ERROR until the slave sees the
                                            reset end (up to 3 core_clk plus
                                            4 fab_clk periods after the pin),
                                            normal after that
==========================================  =================================

A transfer that meets either reset gets its ERROR as soon as the slave sees
the reset, and never waits for the reset to end. The slave sees a fab reset
two ``fab_clk`` edges after ``fab_rst_n`` falls, and a core reset up to 3
``core_clk`` plus 4 ``fab_clk`` periods after ``core_rst_n`` falls.

The core side acts only on a request that rises after its own reset ends.
Address, data and direction of a request are held from the request until the
core's answer has been seen to fall, and a fab reset does not clear them.

6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is fixed
as below.

==============================================  ==============================
Meeting                                         Outcome
==============================================  ==============================
CLEAR and a counter increment in one cycle      the counter reads 0 afterwards
ENABLE cleared during an event                  the event and those in flight
                                                finish; ingest stops at the
                                                next event boundary
T-class write while busy or enabled             ERROR, no effect
geometry write and ingest read                  cannot meet (T class)
hit-list write and extender read                write first; the extender
                                                stalls one cycle
credit return and result send in one cycle      both counted
two candidates claim one hit                    the older step wins
                                                (Specification, section 5.3)
==============================================  ==============================
