.. ============================================================================
.. spec.rst : Sabal-MXU specification
.. ============================================================================

.. |entries| replace:: 16

========================
Sabal-MXU specification
========================

1. Design
=========

Sabal-MXU is the modular outer-product unit of a server processor core,
built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). Every
cycle it can take a row vector ``a[0..3]`` and a column vector ``b[0..3]`` of
32-bit residues below an odd modulus q (2^30 < q < 2^31) and add the 16
Montgomery products ``a[i]·b[j]·2^-32 mod q``, each left in [0, 2q), into one
named accumulator tile. An accumulator tile is a 4 x 4 matrix of 44-bit
entries. One row of a tile is read out per cycle through four Barrett
reducers as four canonical residues in [0, q), and the entries read are
cleared.

The block has two levels. The physical tile ``mxu_tile`` holds element
(i, j) of every accumulator tile and does the multiply, the Montgomery
reduction and the accumulation for that element. It is hardened once and
placed 16 times as a 4 x 4 grid, with instance ``u_tile_<i>_<j>`` at row i
and column j. The top ``sabal_mxu`` holds the input stage, the depth guard,
the readout reducers, the register port and the clock-domain crossings.

The number of accumulator tiles, ``ENTRIES``, is the parameter that moves the
size of the block most. It may take any value from 4 to 16. The value in force
is ``ENTRIES`` = |entries|, to be confirmed by the first synthesis as
described in section 7.3. Every unit is built at full size from that first
synthesis. The fixed sizes are listed below.

======================  ================  ==============================================
Parameter               Value             Use
======================  ================  ==============================================
``ENTRIES``             |entries|         accumulator tiles, entries per physical tile
``ENTRY_BITS``          clog2(ENTRIES)    entry index inside the tile
Entry width             44                accumulator entry
Residue width           32                operands, q, q', results
Montgomery sum width    33                U
Scan chains, top        8                 ``scan_in``, ``scan_out``
Scan chains, tile       2                 per physical tile
======================  ================  ==============================================

The ports, the command set, the register map and every outcome that can be
observed at them are given in the Sabal-MXU interface specification.

2. Function
===========

2.1 Commands
------------

Commands arrive on a valid and ready interface from the core's issue queue,
one per cycle. ACC accumulates the outer product of the operands into tile
``cmd_tile``. READ returns row ``cmd_row`` of tile ``cmd_tile`` on the result
bus and clears it. ZERO clears tile ``cmd_tile``. A fourth code is reserved.
A command with a reserved code, a tile index at or above ``ENTRIES``, or an
ACC that the depth guard refuses has no effect and raises ``cmd_err``. The
throughput is one rank-one update, 16 modular multiply-accumulates, per
cycle, including back-to-back updates to the same tile. A tile reads out in
four cycles.

The modulus and its constants are written through a register port on its own
clock and applied to the pipeline by a handshake between the clock domains.
Commands are accepted only after a modulus has been applied.

2.2 Montgomery multiply-accumulate
----------------------------------

Each element uses Montgomery reduction with R = 2^32 and the constant
``q' = -q^-1 mod 2^32``, which exists because q is odd. This is the
single-word case of the separated multiply and reduce formulation given in
Kırbıyık et al., *Efficient Parallelization of Large-Scale Modular
Multiplication via Low-Latency LogJumps*, section II-B (Algorithm 2 with one
limb). For operands a and b the tile computes::

    T = a·b                          (64 bits)
    m = (T mod 2^32)·q' mod 2^32
    U = (T + m·q) / 2^32

Because ``m·q ≡ -(T mod 2^32) (mod 2^32)``, the division is exact and
``U ≡ a·b·2^-32 (mod q)``. For a, b < q the sum is bounded by
``T + m·q < q^2 + 2^32·q``, so ``U < q·(1 + q/2^32) < 2q``. The result is
left in [0, 2q) without the final conditional subtraction. The same step, an
input below q·R reduced once into [0, 2q), is the final reduction of section
III-A of that paper. Since q/2^32 < 1/2, U in fact stays below 1.5q, but the
depth guard of section 2.5 keeps the round bound 2q.

The hardware never adds the low halves. Write ``T = T_hi·2^32 + T_lo`` and
``m·q = (m·q)_hi·2^32 + (m·q)_lo``. Both low halves lie in [0, 2^32) and
their sum is a multiple of 2^32, so it is either 0 or exactly 2^32. If
``T_lo = 0`` then m = 0, ``(m·q)_lo = 0`` and the sum is 0. If ``T_lo ≠ 0``
then ``(m·q)_lo = 2^32 - T_lo`` and the sum is 2^32. The carry out of the low
half is therefore ``(T_lo ≠ 0)``, and the tile computes::

    U = T_hi + (m·q)_hi + (T_lo ≠ 0)

The high half ``T_hi`` is rounded up in S3 when ``T_lo ≠ 0`` and enters the
partial-product array of m·q as one more row. This removes a 32-bit
carry-propagate add from stages S7 to S9.

U is held at 33 bits. For any 32-bit inputs ``T_hi ≤ 2^32 - 2`` and
``(m·q)_hi ≤ 2^32 - 2``, so ``U ≤ 2^33 - 3``. With q in range and any
operands, ``(m·q)_hi ≤ q - 1`` and U can exceed 2^32 (``a = b = 2^32 - 1``
with ``q = 2^31 - 1`` gives ``2^32 + 2^30 - 2``), which a 32-bit adder input
would truncate.

Each ACC adds U into its entry modulo 2^44. An entry therefore holds a value
congruent to ``Σ a·b·2^-32 mod q``. A host that keeps one operand in
Montgomery form (``a·2^32 mod q``) reads plain sums of products.

2.3 Barrett readout
-------------------

A READ reduces each 44-bit entry x to [0, q) with the constant
``MU = floor(2^45 / q)``. For 2^30 < q < 2^31, MU lies in [2^14, 2^15) and
fits in 15 bits. The register holds 16 bits and the readout uses all 16. The
readout computes::

    x1   = x >> 29                       (15 bits)
    qhat = (x1·MU) >> 16
    r    = (x - qhat·q) mod 2^33
    if r ≥ q: r = r - q                  (33-bit compare)
    if r ≥ q: r = r - q
    result = r mod 2^32

The estimate qhat never exceeds the true quotient. Since ``x1 ≤ x/2^29`` and
``MU ≤ 2^45/q``, ``x1·MU/2^16 ≤ x/q``, and qhat, the floor of the left side,
is at most ``floor(x/q)``. So ``x - qhat·q ≥ 0``.

The estimate falls short of x/q by less than 2. Write ``x = x1·2^29 + x0``
with ``0 ≤ x0 < 2^29``, and ``MU = 2^45/q - e`` with ``0 ≤ e < 1``. Then::

    x/q - qhat  <  x/q - x1·MU/2^16 + 1
                =  x0/q + x1·e/2^16 + 1
                <  2^29/q + x1/2^16 + 1

The first term is below 1/2 because q > 2^30. The second is below 1/2
because x < 2^44 gives x1 < 2^15. The third is the truncation of the final
shift. The error is therefore below 2, and ``x - qhat·q < 2q``. The remainder
before correction lies in [0, 2q), well inside the [0, 3q) that two
conditional subtractions correct, and ``r < 2q < 2^32`` keeps the 33-bit
arithmetic exact. For valid constants the first subtraction completes the
reduction. The second keeps the result canonical when MU is one below
``floor(2^45/q)``, where the second term stays below 1 and the error below
2.5.

Bounding the accumulated value first and taking the number of conditional
subtractions from that bound follows Kırbıyık et al., section III-A
(accumulation and bounds), where the count of subtractions of N·R is derived
in the same way.

2.4 Operands at or above q and wrong constants
----------------------------------------------

The hardware does not check its operands or its constants. The tiles use Q
and QINV as 32-bit values, and the readout uses Q and the 16 bits of MU. For
every input, including operands at or above q, a q outside (2^30, 2^31), an
even q, a q' that is not ``-q^-1 mod 2^32`` and an MU that is not
``floor(2^45/q)``, the result is defined bit for bit by the formulas of
sections 2.2 and 2.3 as the reference model computes them. U is then
``T_hi + (m·q)_hi + (T_lo ≠ 0)``, the form of section 2.2, for any q'. For a
q' that is not ``-q^-1 mod 2^32`` the division ``(T + m·q) / 2^32`` is no
longer exact and can differ from it. Entries wrap modulo 2^44, and the
readout result is ``r mod 2^32`` after two conditional subtractions, which
can be at or above q. None of the bounds of sections 2.2, 2.3 and 2.5 holds
for such inputs, and a result need not be congruent to the sum of the
products.

2.5 Depth guard
---------------

The top counts accepted ACCs per accumulator tile and refuses an ACC that
would take the count past 4,096. For operands below q each U is at most
2q - 1, and with q ≤ 2^31 - 1 the sum of 4,096 of them from a cleared entry
is at most::

    4096·(2q - 1) ≤ 2^12·(2^32 - 3) = 2^44 - 12,288
                  = 17,592,186,032,128 < 2^44 = 17,592,186,044,416

No entry can therefore overflow before it is read. The count needs 13 bits
to hold 4,096. Every accumulator tile also has a 4-bit mask of the rows read
since its last ACC. An accepted ACC increments the count and clears the mask.
A READ sets its row's bit, and when all four bits are set every entry of the
tile has been cleared, so the count and the mask clear. ZERO clears both, and
APPLY clears every count and mask. An ACC to a tile whose count is 4,096 is
refused with ``ERR_DEPTH``. The exact rules and the error priorities are in
the Sabal-MXU interface specification, section 3.

2.6 Depth error log
-------------------

STATUS holds a first-error log of the depth guard beside ERR_DEPTH
(Sabal-MXU interface specification, section 6.5). DEPTH_TILE is the tile of
the first ACC refused by the depth guard while ERR_DEPTH was clear, and
DEPTH_MULTI is set by every later refusal while ERR_DEPTH is set. The log
never changes while ERR_DEPTH is 1, is cleared with it by an error clear or a
core reset, and is left alone by a register-port reset. It crosses to
``reg_clk`` as section 4.1 derives. Its registers are listed below.

==============================================  ======  ===============  ==========================
Registers                                       Count   Clock            Scan
==============================================  ======  ===============  ==========================
``u_ingress.depth_tile_log``, ``depth_multi``,  14      ``clk``          in one top chain
``depth_error_d1``, ``depth_error_d2``,
``depth_error_out``, ``depth_error_out_d1``,
``depth_tile_out``, ``depth_multi_out``

``u_regs.u_sync_depth``                         10      ``reg_clk``      none, synchronizer
==============================================  ======  ===============  ==========================

The log came in release 1.1 as an ECO on the routed top of release 1.0.1,
which added 90 cells (run r17). From release 1.2 it is part of the sources
and laid out by the flow with the rest of the top.

3. Pipeline
===========

Every command flows through one in-order pipeline of fixed depth. ACC, READ
and ZERO all act on the entries at the same edge, so commands to one tile take
effect in command order with no hazard logic. Cycle n is the clock period
that ends at edge n, and a command in cycle n is sampled at edge n with
``cmd_valid`` and ``cmd_ready`` high. A register loaded at edge k shows its
value in cycle k + 1. The stages are listed below, with edges counted from
the edge that samples the command.

=====  =====  ===============  ==================================================
Edge   Stage  Place            Work
=====  =====  ===============  ==================================================
0      P0     top, west pins   command and operand input registers, loaded in
                               every cycle and valid with an accepted command

1      P1     top, west strip  decode, depth guard, error, per-tile control,
                               broadcast drivers and the ``cmd_err`` register

2      S0     tile input       tile input registers

3-5    S1-S3  tile             ``T = a·b``, 64 bits

6-8    S4-S6  tile             ``m = T_lo·q' mod 2^32``, low half only

9-11   S7-S9  tile             ``U = T_hi + (m·q)_hi + (T_lo ≠ 0)``, 33 bits,
                               per-entry write enables registered at edge 11

12     S10    tile             accumulate loop: entry read mux, 44-bit add,
                               write-back. READ loads the read register and
                               clears the entry, ZERO clears, LOAD clears all

13     S11    tile output      ``out_data`` register at the tile pins

14     R0     top              per column, the tile of the addressed row selected

15-17  R1-R3  top              Barrett reduction per lane

18     R4     top, west pins   result register: ``res_valid``, ``res_data``,
                               ``res_tag``
=====  =====  ===============  ==================================================

An ACC sampled at edge n is in its entry from cycle n + 13. There are 13
register stages from ``opa_data`` to an entry (edges 0 to 12) against the
limit of 14, and the spare stage is kept for the arithmetic. A READ sampled
at edge n raises ``res_valid`` in cycle n + 19, in command order and without
back-pressure. ``cmd_err`` is high in cycle n + 2. The operand broadcast from
P1 to S0 spans up to about 500 um, which is about 300 ps of buffered wire at
SS, so it needs no register of its own.

The accumulate loop at S10 closes in one cycle without a timing exception.
The 44-bit entry is selected from ``ENTRIES`` registers, added to U and
written back. The per-entry write enables are decoded one stage early, so
each entry's clock gate gets a registered enable. A READ loads the read
register at edge 12 from the same entry mux that feeds the adder, in the
cycle in which the entry is cleared. A READ that directly follows an ACC to
the same tile therefore returns the sum, and a READ followed at once by an
ACC to another tile still returns the entry of the READ.

A LOAD is an internal command issued by APPLY through P1. It carries q on all
row lanes and q' on all column lanes. At edge 3 each tile copies its S0
operands into its q and q' registers, which have no reset, and at edge 12 it
clears all its entries.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other.

===========  ==============  ==============  ========================================
Clock        Period, func    Period, shift   Domain
===========  ==============  ==============  ========================================
``clk``      889 ps          10 ns           pipeline, depth guard, core side of the
                                             handshake

``reg_clk``  5 ns            10 ns           register port, register side of the
                                             handshake
===========  ==============  ==============  ========================================

Signals cross between the domains only through two-flop synchronizers
(``mxu_sync``) and a four-phase handshake. The request carries its type
(apply or error clear) and the error-clear mask, and Q, QINV, MU, the type and
the mask are stable while the request is high. In the first cycle in which the
core sees the synchronized request it copies them into its own registers and
uses only that copy. The core's APPLIED flag and sticky errors are read in the
register domain through two-flop synchronizers that have no reset.

The depth guard's first-error log (section 2.6) crosses beside ERR_DEPTH.
The core keeps the sticky ERR_DEPTH, the tile of the first ACC refused while
it is clear (DEPTH_TILE) and a bit for later refusals (DEPTH_MULTI). It sends
the register port a published copy of ERR_DEPTH and DEPTH_TILE, built so that
the two never change close together.

- The published ERR_DEPTH rises three ``clk`` cycles after the sticky one and
  falls in the same cycle as the sticky one.
- The published DEPTH_TILE takes the log only in a cycle in which the
  published ERR_DEPTH has been 0 for two cycles, and it has no reset.
- The published DEPTH_MULTI rises one cycle after the log's bit and falls two
  cycles after the published ERR_DEPTH falls, and it has no reset.

Each of the five log bits and ERR_DEPTH has its own two-flop synchronizer of
the same depth, and the register port returns DEPTH_TILE and DEPTH_MULTI only
while its synchronized ERR_DEPTH is 1. Every path from ``clk`` to ``reg_clk``
is bounded by ``set_max_delay`` of 889 ps with the clock latency ignored, so
a bit reaches its first synchronizer stage within 889 ps of the ``clk`` edge
that changes it. A change of the published tile and a later change of the
published error leave at least two cycles apart and therefore arrive at least
2 · 889 - 889 = 889 ps apart, in the order in which they left, which is far
wider than a flop's setup and hold window. A ``reg_clk`` edge can therefore
catch only one of them in transition. An edge that samples the new error 1
samples the tile that has been still for two cycles, and after the error
falls the tile stays still for two more cycles, so an edge that still samples
the old error 1 samples the old tile. A first stage that goes metastable
resolves to the old or the new value of its own bit alone, so a read can see
the error one ``reg_clk`` cycle early or late but never with a mixed tile.

The published error reaches its synchronizer at most 3 · 889 + 889 = 3,556 ps
after ``cmd_err`` rises, less than the 5 ns ``reg_clk`` period. The first stage
therefore samples it by the second ``reg_clk`` edge after ``cmd_err`` rises,
the second stage by the third, and the STATUS read register by the fourth, so
ERR_DEPTH keeps the visibility of the Sabal-MXU interface specification,
section 6.5, with DEPTH_TILE in the same read. The bound holds for a delay of
up to four cycles (4,445 ps). The published DEPTH_MULTI rises one cycle after
the ``cmd_err`` of the refusal that sets it, well within that bound.

4.2 Resets
----------

Each reset is asynchronous at its port and active low. Its synchronizer
(``mxu_reset_sync``) is two of the kit's asynchronous-reset flops, so the
synchronized reset asserts at once and deasserts at the second clock edge
after the port rises. In ``scan_mode`` the synchronized reset is the port.
Every other register that needs a reset is reset synchronously from the
synchronized reset, because the kit's scan flops have no asynchronous reset.
Datapath registers (operands, pipeline data, entries, staging registers,
readout data, the tiles' q and q') have none. The tile's own ``rst_n`` is a
synchronous reset driven by a register tree at the top, one stage per tile
row, that copies the synchronized core reset.

The synchronized reset falls between clock edges and reaches its registers
at different times, so it stays out of the load enables of registers without
reset where a part-loaded word could outlast the reset. R4's data and tag
load on the last lane's valid bit alone, and the staging registers on the
register port's acknowledge register, each a single register of the domain.
The reset still reaches the enables of the core's copy of the constants and
of the port's read data, which are written again before they are used.

Each reset acts on its own domain as the table below shows.

=============  ==============================  ==============================  ====================
Reset          Clears                          Keeps                           Minimum length
=============  ==============================  ==============================  ====================
``rst_n``      pipeline valid bits, depth      register port, staging          4 ``clk``
               counts and masks, APPLIED,      registers and BUSY, entries     cycles,
               sticky errors and the depth     (undefined until the next       ``reg_clk`` need
               error log, the core side of     LOAD), the tiles' q and q'      not run
               the handshake (acknowledge
               low, the engaged level
               following the request).
               ``cmd_ready`` is low at once

``reg_rst_n``  ``reg_ack`` (low at once),      staging registers, status       4 ``reg_clk``
               BUSY, the request, any held     synchronizers, the pipeline     cycles, with at
               write                           with its applied constants      least three ``clk``
                                                                               cycles within them
=============  ==============================  ==============================  ====================

After a core reset the modulus must be applied again, and ``cmd_ready`` stays
low until that APPLY completes. A transfer that is open across a core reset
completes after the reset ends, because the core's request synchronizer has no
reset and the core sees the request again. The core's engaged level follows
that synchronizer through the reset, so the register side keeps the transfer
open until the repeated operation has ended. After a register-port reset the
port starts no new transfer until the core has finished any operation that it
took before the reset. When both resets are asserted together, each must meet
its own minimum. At power-up ``reg_rst_n`` must be asserted no later than
``rst_n``. A request from the register port's power-up state could otherwise
reach the core after its reset and start an APPLY of whatever the staging
registers hold, and ``cmd_ready`` would rise though no APPLY was written.

The core reset's minimum follows from its deepest register. A top register
clears at the first ``clk`` edge at which the synchronized reset is low, and a
tile register at the second, through the tile's reset register. The
synchronized reset stays low until two edges after the port rises, so a pulse
that covers one edge already reaches every register. The minimum of four
cycles (3.6 ns) keeps two cycles of margin for the distribution of the reset
and the removal window of the synchronizer. The core reset needs nothing from
``reg_clk``.

The published ERR_DEPTH also clears at the first edge, and the published
DEPTH_TILE and DEPTH_MULTI, which have no reset, take the cleared log two
cycles later, at the third edge, as section 4.1 requires. The third edge lies
within the minimum of four cycles.

The register-port reset clears its registers at the first ``reg_clk`` edge,
and its minimum of four cycles (20 ns) keeps the same margin. The request to
the core is gated low at once, and three ``clk`` edges later the core has
either copied a request cut short by the reset or dropped it from its two-flop
synchronizer. ``clk`` must therefore run for at least three cycles within the
reset. A request left in the synchronizer while ``clk`` stands would otherwise
be copied after the reset, with any constant that the host has written since.
An operation that the core took before the reset is finished by the core with
its copy. The core holds a level from the copy until its acknowledge has
fallen, and the register side, which sees it through a synchronizer, keeps the
transfer open meanwhile. The acknowledge of that operation can therefore never
close a transfer started after the reset. The outcomes are listed in the
Sabal-MXU interface specification, section 9.

4.3 Modes
---------

The block has two modes, set by two ports that are static within a mode.

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ========================================
``func``   0            0              ``clk`` 889 ps, ``reg_clk`` 5 ns
``shift``  1            1              both at 10 ns
=========  ===========  =============  ========================================

The block is full scan. Every register except the synchronizer flops
(instances ``u_sync_*``, the ``reg_clk`` spares among them) and the reset
synchronizer flops is on a chain, and so are the core-domain spare flops
(section 12.2). The top has 8 chains of 3,896 or 3,897 flops and each tile
2, of 891 and 890 flops (run r34m). ``scan_en`` is also the test enable of every
clock gate. The chains are stitched by location after the first global
placement, and until then ``scan_out`` is tied low. At the top, each chain's
piece walks the flops behind clock gates apart from the others, since the
gated banks stand about 20 ps before the register tree at FF and every shift
hop between the two needed hold buffers (3,365 of them, against 449 in
release 2.0, run r28).

5. Floorplan and power
======================

5.1 Tile
--------

The tile is square at 58% starting utilization. Its side is derived by the
outline script from the cell area of the synthesized netlist. At
``ENTRIES`` = 16 the netlist holds 1,418.5 um² of cells, and
1,418.5 / 0.58 = 2,446 um² is a square of 49.4 um, which on whole rows of
0.27 um and a 1.08 um margin on each side gives a die of 51.57 um. The plan
assumed 24,000 cells per tile and a side of about 75 um. The first synthesis
gave 8,898 cells, so the outline follows the measured area (section 7.3).
Since the RTL freeze the sign-off limits hold the tile's die area to at most
2,660 um², which the 51.57 um square (2,659.5 um²) meets in run r13.

The row operand, control and read-data pins face west, with ``clk`` at the
middle of the edge, the inputs above it and ``out_data`` below it. The column
operand ``in_b`` faces east, towards the vertical channel that brings it, and
the scan pins face south. The tile has 119 + ``ENTRY_BITS`` signal pins
(``in_a`` 32, ``in_b`` 32, ``out_data`` 44, ``in_entry``, four command valids,
``clk``, ``rst_n``, ``scan_en`` and four scan pins) on a perimeter of 206 um.

5.2 Top
-------

The 16 tiles sit in a 4 x 4 grid, row 0 at the south and column 0 at the
west, all unmirrored. Each tile's lower left corner lies on a grid of
0.432 um in x and 2.16 um in y, the common step of the placement sites and
the M4 and M5 tracks, so that the tile's pins meet the top's routing tracks.
The channels are the widest that keep that grid under 12 um: 11.934 um
between columns and 11.07 um between rows. A west strip of 30 um holds P0,
P1, the depth guard, the readout and the result registers, and a south strip
of 16.2 um holds the register port, the crossings and the scan ports. The
register port sits at the south-west corner, and 32 of its staging registers
lie in the west strip just above the corner, beside the core's copies that
they feed (run r12). A
margin as wide as a channel east of column 3 carries the last column operand.
The die is 286.2 x 257.85 um (73,796.7 um²), against the plan's estimate of
about 400 x 390 um for 75 um tiles. Since the RTL freeze the sign-off limits
hold the top's die area to at most 73,800 um², which run r13 meets. Top standard-cell rows run through the
channels and hold repeaters.

Row operands run east in the horizontal channels. Column operands run east
along a channel to their column and then north and south in the vertical
channel east of it. Read data returns west along the row's channel to R0.

The core-facing interfaces stand on the west edge and the register port and
scan on the south edge. The west edge carries 410 signal pins (operands 256,
result 135, command 17, ``clk`` and ``rst_n``) on 258 um, a pin every
0.63 um. The south edge carries 91 (register port 73, scan 18).

5.3 Routing layers and power grid
---------------------------------

The tile routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Signals use M2 and above, and M1 holds the cell pins and rails.

The tile grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps over the whole die, which reach the tiles'
M6 pins, and a mesh on M8 and M9 fed from the chip's bumps, which stand on a
50 um grid. Each bump feeds the M9 mesh at points across its width rather than
at one point, since a point feed adds a local drop that the bump does not
have.

The static drop limit is 3% of 0.63 V per rail, 18.9 mV. The drops of the two
levels add, so the limit is shared as 0.5% (3.15 mV) inside the tile and 2.5%
(15.75 mV) at the top. At the planned 1.6 W/mm² the die of 0.074 mm² draws
about 118 mW. At that density a tile drops about 0.2%, while a top fed at one
point per bump drops about 2.7%, so the top takes the larger share and is fed
across each bump's width.

The measured drops of release 2.2 are listed below (run r35). Power comes
from the sustained ACC workload at each core period, an ACC in every cycle.
The tile's figure is that of its own bench's workload (6.30 mW at 889 ps,
7.00 mW at 800 ps), and the top counts each tile copy at that power.

==============  =================  =================  ========
Rail, period    Tile (limit 0.5%)  Top (limit 2.5%)   Sum
==============  =================  =================  ========
VDD, 889 ps     0.151%             1.739%             1.89%
VSS, 889 ps     0.139%             1.080%             1.22%
VDD, 800 ps     0.168%             1.928%             2.10%
VSS, 800 ps     0.154%             1.196%             1.35%
==============  =================  =================  ========

6. Clocking
===========

``clk`` enters at the middle of the west edge. The top's tree feeds its own
registers and the 16 tile clock pins with equal-length branches and allows for
the tile's own insertion delay, which is taken from the routed tile's timing
views. Those views are written one corner per run, from a constraint file
without a driving cell on the clock. ``reg_clk`` enters on the south edge and
serves the south strip only.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip's clock tree must deliver ``clk``
to the block's pin early by the block's published insertion delay, so that
the mean arrival at the block's registers matches the chip's own registers.
The registers that launch or capture a port path (P0, R4, the command and
register-port registers) are held within 30 ps of that mean.

The P1-to-S0 and S11-to-R0 crossings share little of the clock path, so OCV
acts on nearly all of their clock latency, about 420 ps at SS and 200 ps at
FF. Their clock skew is budgeted at 15 ps at SS and FF. The top's hold repair
keeps a 25 ps margin on those endpoints, which covers the 15 ps of skew and
the 10 ps that 5% OCV takes from 200 ps of latency at FF. Flat timing of both
levels judges them.

A cell's delay grows about 1.8 times from FF to SS and a wire's hardly at
all, so a branch keeps its place against the tiles at both corners only if
it holds the tiles' share of wire, about 40 ps of their 332 ps at SS. The
register tap therefore leaves the clock root beside the west strip, where
its own tree supplies that wire, and the tap of P1's gates leaves the
H-tree's feed and runs back to the strip, since gates and delay cells are
cells alone. With the register tree taken from the H-tree's centre and the
gates from the root, the two stood 16 and 13 ps apart against the tiles
between SS and FF (run r30).

The tree meets the budget in three steps, each on the clock arrival at the
tiles' registers (the tile's clock pin plus its insertion delay from the
view, at the pin's slew) and at each crossing register's target. The tile
writes beside each view the earliest and latest register behind each of
its boundary ports, and a crossing register's target lies midway between
the earliest and the latest tile register on the ports that it drives or
is driven by, since every pair is held to the budget.

* The H-tree's eight leaf buffers, each driving two tiles, take the size that
  brings their two tiles closest to the mean of all 16, and then the latest
  pair. The H-tree's own nets are routed at twice the width and spacing.
* The register tap and P1's tap are delayed by delay cells until their
  latest crossing register meets its target.
* The crossing registers of a leaf that also clocks other registers, P0 in
  the west strip most often, get a buffer beside the leaf for each group of
  targets within 2.5 ps, so that their delay does not move P0 off the mean
  arrival. A register whose tile registers span more than 12 ps, a tile
  reset register most often, gets a buffer of its own. Each such leaf then
  takes delay cells and a size, aimed 20 ps ahead of its target.

The tree stage makes all three on placement parasitics. Routing then moves
single branches by up to 20 ps, so a stage after routing sizes the H-tree's
leaves again on extracted wires at both corners, pads each crossing leaf up
to its target (with a larger cell for the last step where a delay cell would
overshoot), and routes the changed cells before hold is repaired.

A crossing's skew is the difference between the clock arrivals at the
capturing and the launching register of its worst setup and worst hold path,
and of every pair of a P1 or R0 register with a tile register that it meets,
at SS and FF, each arrival taken midway between early and late (as sign-off
counts a register's clock arrival) with the derates off. The library's
capacitance ranges alone give a register's early and late arrivals about
13 ps apart at SS; late capture against early launch is reported beside the
skew as the path's figure, and is covered by the hold slack, not by the skew
budget.

7. Sizes and margins
====================

7.1 Stage budget
----------------

At SS the period leaves about 700 ps of logic per stage. The LVT scan flop
(``SDFHx1``) has a clock-to-output of about 80 ps and a setup of about 30 ps
in the kit's SS library, at the 20 ps to 40 ps slews and the loads of the
datapath. A 5% OCV on the path, clock-to-output included, takes
about 40 ps::

    889 - 27 (uncertainty) - 40 (OCV) - 80 (clock to output) - 30 (setup)
        = 712 ps

Each of the three dependent multiplies takes three stages. The first recodes
its second operand into 17 radix-4 Booth digits in -2..2 and forms one row
per digit, either the first operand, its double or nothing, inverted for a
negative digit with the +1 in the next row's free low bits. A constant row
extends the rows' signs, and for U the rounded ``T_hi`` is one more row. Six
levels of 3:2 compressors reduce the 18 or 19 rows to a sum and a carry row.
The second stage adds the low half of the two rows (32 bits for T and U, 16
for m) and registers its carry beside the high halves, and the third adds the
high half. For U the second stage keeps only the carry, since U is the high
half. No cut is wider than the four byte products of the first design (160
flops at S1): S1 holds 127 flops, S4 95 and S7 129. The S10 loop, a mux of up
to 16 entries, a 44-bit add and the write-back, fits in one stage.

Synthesis trades spare time for area, so every stage of the tile ends within
about 60 ps of the period at either grade. The table gives the worst path of
each stage in the routed tile of release 2.1 at SS with extracted wires, from
the launching register's output to the capturing register's input, at 889 ps
(run r32). Section 10.2 gives the same paths at 800 ps.

=============  ====================================  ===========  ===============
Stage          Work                                  Path delay   Slack
=============  ====================================  ===========  ===============
S1, S4, S7     Booth rows of T, m and U to two rows  618, 644,    113.5, 108.7,
                                                     636 ps       114.5 ps
S2, S5, S8     low half of the add, carry kept       616, 607,    124.7, 137.0,
                                                     634 ps       121.2 ps
S3, S6, S9     high half of the add                  629, 625,    125.5, 127.7,
                                                     642 ps       119.5 ps
S10            entry mux, 44-bit add, write-back     632 ps       118.3 ps
=============  ====================================  ===========  ===============

Placed timing at SS with scan, clock gates, OCV and uncertainty must be within
about 5% of the period before the layout goes on.

7.2 Port budgets
----------------

The port budgets are given as the delay outside the block, and the rest of the
period is the block's own.

==================  ========  ========  ==================================================
Interface           Outside   Inside    Use of the inside budget
==================  ========  ========  ==================================================
Operands, input     578 ps    311 ps    27 ps uncertainty and 30 ps setup leave 254 ps for
                                        the pin buffer, the load mux and the wire to P0

Result, output      578 ps    311 ps    80 ps clock to output and 27 ps uncertainty leave
                                        204 ps from R4 to the pin

Command             400 ps    489 ps    P0 capture, and the ``cmd_ready`` gate after its
                                        register

Register port       2 ns      3 ns      40% of the 5 ns period outside

Scan, shift         4 ns      6 ns      40% of the 10 ns period outside
==================  ========  ========  ==================================================

The input budget leaves no room for the fan-out of an operand to its four
tiles, so P0 sits in the west strip and the fan-out takes the whole P1-to-S0
stage. The plan had P0 within about 20 um of its pins. The 256 operand pins
spread over the whole west edge while P0 is placed beside the P1 logic of its
row or column, so the routed top has P0 1.5 to 83.3 um from its pin (run
r24).

Hold buffers on the operand inputs cost about 25 ps each at SS on the worst
setup paths of the block (+12.4 ps in run r09). Hold at the top is therefore
repaired once, after routing, on extracted wires and the routed clock, in
both modes, with a margin of 10 ps (25 ps at the crossings). The repair pads
some ends several buffers past that, since it sees the new buffers before
they are routed, so once they are routed and extracted every chain of hold
buffers is thinned while the hold slack through it stays at least 12 ps at
SS and at FF. In release 2.1 the routed repair added 3,609 buffers and the
thinning took out 1,630, and the top holds 3,600 hold buffers (run r31).
The repair reads the committed constraints again once the clock sizes are
routed and extracted, since the constraints pick the register from which
the port budgets count when they are read; read before the sizes, the
operand inputs came out 5.3 ps short of hold at FF (run r30). Setup repair
before routing changes only the cells of failing paths; sized together, it
upsized 6,524 cells for 54 failing ends (run r28).

7.3 Cells and ``ENTRIES``
-------------------------

The plan budgeted 16 x 24,000 + 17,000 = 401,000 placed cells. The first
synthesis at the slow corner gave the counts below (run r01).

=========  ===========  ==============================
ENTRIES    Tile cells   Whole design (16 tiles + top)
=========  ===========  ==============================
4          7,984        about 141,000
8          8,246        about 145,000
16         8,898        about 156,000
=========  ===========  ==============================

Each entry costs 80 to 90 cells per tile, so over the accepted range
``ENTRIES`` moves the total by about 1%. The tile is about a third of the
planned size, because the three multiplies map onto the kit's full-adder
and complex cells more densely than the estimate assumed. ``ENTRIES`` is
therefore set to 16, the accepted value nearest 400,000 placed cells, and the
planned size is corrected to the measured one rather than met by padding or
by cutting function. Placement added about 6% to the tile before the clock
tree (run r23), and the routed tile of release 2.2 holds 10,819 cells with
its tree, gates, hold buffers and 60 spares. With the routed top, the design
holds 16 x 10,819 + 27,398 = 200,502 placed cells (run r35). LVT is the main
threshold flavour, and SLVT is held to 28% of the cells: 17.6% of the whole
design and 19.5% of the routed tile (run r35).

8. Verification and sign-off
============================

The RTL must match the Python reference model bit for bit for every input.
The self-checking testbench of the top reads vectors that the model writes
into ``tests/cases/`` and checks every output in every cycle. Its tests are
selected with ``+test=NAME`` and are listed below.

===============  ==============================================================
Test             What it runs
===============  ==============================================================
``directed``     the model's case of ordering, refusals and operand corner cases
``random``       the model's seeded mix of commands and gaps over two moduli
``apply``        modulus changes, wrong constants and the error clear
``workload``     the sustained ACC stream of the throughput figures
``depth``        the depth guard at 4,095, 4,096 and 4,097 ACCs to one tile,
                 then every tile brought to its limit
``latency``      the latencies of section 3 and the back-to-back cases of the
                 design review
``traffic``      random commands beside random register-port accesses,
                 modulus changes and wrong constants, checked by the bench's
                 own model
``status``       STATUS read back to back across APPLY at several clock phases
``reset_core``   core reset in mid-traffic, with the register clock stopped
``reset_reg``    register-port reset in mid-traffic and in an open transfer
``reset_min``    each reset and both together at the minimum length
``apply_reset``  register-port reset in each cycle from the APPLY write to the
                 close of its transfer
===============  ==============================================================

The bench checks DEPTH_TILE and DEPTH_MULTI in every STATUS read against its
own model of the log, with the visibility of the Sabal-MXU interface
specification, section 6.5. ``status`` refuses tiles 7
and 8 one to four cycles apart and sweeps a refused ACC over 14 cycles around
an ERR_DEPTH clear, at three ``reg_clk`` phases, with STATUS read back to back,
and it applies a core reset of minimum length in a STATUS stream. ``depth``
checks the log of every tile, a second refusal and a refusal after a clear.
``reset_core``, ``reset_reg`` and ``reset_min`` meet a logged error with each
reset at its minimum length, and ``traffic`` mixes refusals with random error
clears. Three assertions in the core check that the published log never
moves within two cycles of a change of the published ERR_DEPTH, the third
also in a core reset.

The tile has a self-checking bench of its own, which is its design bench at
sign-off, because a release counts only a level's own bench and the top's
ports hide faults of the tile's control. It drives the tile's ports, predicts
``out_data`` in every cycle as the Sabal-MXU interface specification,
section 2, states, and checks every READ against vectors that the model
writes for one tile. Its tests are listed below.

===============  ==============================================================
Test             What it runs
===============  ==============================================================
``workload``     the model's 4,096 ACCs in consecutive cycles with operands
                 below q, runs to one entry and to alternating entries
                 included, then every entry read back
``directed``     the model's case of command order, operand corners, the
                 wrap of an entry, LOAD and resets
``random``       the model's seeded mix of commands, resets and modulus
                 changes
``traffic``      random commands checked by the bench's own model, and an
                 ACC burst that wraps an entry
``reset``        a reset at each stage of a READ, and reset rounds of one to
                 six edges with commands in flight (two seeds)
===============  ==============================================================

The tile's workload test prints ``FIGURE acc_per_cycle``, the ACCs that
reached their entries per cycle over its ACC window (1.0 at full rate), and
gives the activity for the tile's power. The top counts each tile copy with
that power.

The workload test offers at least 4,096 ACCs, one every cycle with same-tile
runs included, and prints ``FIGURE macs_per_cycle``, 16 times the accepted
ACCs over the cycles from the first to the last. It also prints
``FIGURE tile_read_cycles``, the cycles from the first to the last
``res_valid`` of a tile's four READs offered back to back, plus one. The goals
are 16 and 4. This run also gives the activity for power.

Both benches take the core period from ``+period_ns`` (889 ps unless given)
and pass unchanged at 800 ps, the period of the 1.25 GHz grade (section 10).
Where a test needs a ``reg_clk`` edge at a given phase of ``clk``, the bench
stretches one low phase of ``reg_clk`` by less than a ``clk`` period, as the
drift of an asynchronous clock would, so that every phase that it sweeps is
reached at any ratio of the two periods.

Each level is signed off in modes ``func`` and ``shift`` at SS and FF with
extracted parasitics and 5% OCV. The project's own checks cover the scan shift
through every chain, the four-state reset simulation, flat timing across the
levels, utilization, the SLVT share, clock slew, skew and insertion delay,
the latency bound of 14 register stages, and the spare groups and revision
pairs of section 12 in the floorplan check. The metal-only change of a
revision bit on a copy of the routed top (section 12.4) is a test of the
register's design, made outside ``make signoff``. The findings of the plan review and
the tests that cover them are listed in the Sabal-MXU design review, section 1.

9. Flow and late changes
========================

9.1 Flow
--------

Each level is built by make from its committed sources, in the stages below,
once, to the 800 ps constraints of section 10; both grades are signed off on
that one layout.
A stage is redone only when the content of its inputs changes, and each
stage keeps its database, so a change restarts the flow at the first stage
that it touches.

==============  ===========================================================
Stage           Tile and top
==============  ===========================================================
synthesis       RTL to gates at SS, LVT first with SLVT allowed; the tile is a
                black box at the top
floorplan       outline (the tile held at 183 rows), pins, tiles, strips and
                keep-outs, taps, power grid
placement       scan flops swapped in at the floorplan, global placement,
                revision pairs and spare groups placed, repair, detailed
                placement
scan            chains stitched by location, repeaters on the new chain nets
                and a setup pass on them
clock tree      the tile's tree, or the top's H-tree and register tree,
                balanced for the crossings on the tile's boundary registers
                (whose offsets the tile writes beside its views), with
                repair; in the tile also hold repair
global route    routing guides and repair on their parasitics, with no
                cell moved by the setup repair
detailed route  routing and fill
post-route      at the top, clock sizes, hold repair in both modes, hold
                chains thinned and setup mended on extracted wires, and any
                P0 or R4 register that legalization left across the west
                strip's edge moved back (``make top-eco``)
final           GDS merged with the tile's, netlist, DEF, timing at SS and FF
==============  ===========================================================

The top of record is release 2.2's, whose stages make runs from the release
commit's own sources, with the reset mends of run r38 wired to its spare
gates and METAL bit 0 strapped high before the final stage (section 9.2).
The stages above, run on the current sources, serve CI up to the scan
stage.

``make signoff`` runs every stage of both levels and the four whole sign-off
runs,
``make handoff`` writes the views for chip integration (Sabal-MXU integration
notes, section 1), and ``make ci`` runs the checks of every landing.

9.2 Late changes
----------------

A change to the released design is made in the RTL and then either laid out
again or taken as an ECO on the released database. For an ECO, make rebuilds
the released database from the release commit's own sources and scripts, and
a script of the ECO reads that database and edits it in the manner of the
post-route stage, on the spare cells of section 12 where the change fits
them. The sign-off configurations of both grades then judge the edited layout
against the changed RTL, with a ``[frozen]`` table that names what must not
change. The reset mends of run r38 were taken in this way, on three spare
gates of release 2.2's top, with METAL raised to 1 by a strap (run r40). An
ECO that must leave the released RTL in place comes instead as a patch in
``eco/``, which make applies to a copy of the sources, with a sign-off
configuration and targets of its own, as the metal-only revision change of
run r36 did.

10. The 1.25 GHz grade
======================

10.1 Clock and ports
--------------------

The processor's faster part runs its cores at 1.25 GHz, and its Sabal-MXU is
the same design at an 800 ps core period, cycle for cycle and pin for pin. It
is closed at 800 ps at SS (0.63 V, 100 C) and signed off at both periods, in
``signoff/mxu_tile_1250.toml`` and ``signoff/sabal_mxu_1250.toml`` as well as
in the configurations of the 1.125 GHz grade. Every maximum bound is looser at
889 ps and hold does not depend on the period, so one layout serves both
grades. The clocks of the grade are listed below.

===========  ==============  ==============  ==================================
Clock        Period, func    Period, shift   Uncertainty, setup and hold
===========  ==============  ==============  ==================================
``clk``      800 ps          10 ns           27 ps, 8 ps
``reg_clk``  5 ns            10 ns           27 ps, 8 ps
===========  ==============  ==============  ==================================

The port budgets of the grade are given below as the delay outside the block.
Operands and results keep 65% of the period outside, and the command keeps
the 400 ps of the 1.125 GHz grade.

==================  ========  ========  ==================================================
Interface           Outside   Inside    Change from 889 ps
==================  ========  ========  ==================================================
Operands, input     520 ps    280 ps    31 ps less inside; 223 ps remain for the pin
                                        buffer, the load mux and the wire to P0

Result, output      520 ps    280 ps    31 ps less inside; 173 ps remain from R4 to the
                                        pin

Command             400 ps    400 ps    89 ps less inside

Register port       2 ns      3 ns      none, 40% of the 5 ns period outside

Scan, shift         4 ns      6 ns      none, 40% of the 10 ns period outside
==================  ========  ========  ==================================================

The constraints of the grade are ``constraints/mxu_tile_1250.func.sdc`` and
``constraints/sabal_mxu_1250.func.sdc``. They differ from those of the
1.125 GHz grade only in the core period and the operand and result budgets,
and shift mode uses the same constraints at both grades. The crossings
between ``clk`` and ``reg_clk`` are bounded by one core period, 800 ps. The
depth error log's derivation of section 4.1 then gives changes of the
published tile and error at least 2 · 800 - 800 = 800 ps apart at the
synchronizers, and the published error at its synchronizer within
3 · 800 + 800 = 3,200 ps of ``cmd_err``, still within one ``reg_clk`` period.
The tile keeps 550 ps outside on its broadcast inputs and read data outputs,
which leaves the top about 490 ps for the broadcast wire.

10.2 Stage budget
-----------------

Delays, derates and uncertainty do not change with the period, so a path that
has a slack s at 889 ps has s - 89 ps at 800 ps and needs 89 ps - s from the
logic. Run r21 timed release 1.2 at 800 ps and listed every path with less
than 89 ps of slack at 889 ps. The need of the worst path of each stage that
fails is given below, from the routed tile of run r06 and the routed top of
run r19 (P0: flat timing and the routed top with the tile's view).

=====================  ====================================  ============  ============
Stage                  Work in release 1.2                   Slack,        Needed at
                                                             889 ps        800 ps
=====================  ====================================  ============  ============
S1, S4, S7             byte products of T, m and U           23.2, 23.0,   65.8, 66.0,
                                                             17.6 ps       71.4 ps
S3, S6, S9             carry-propagate add                   32.4, 25.5,   56.6, 63.5,
                                                             39.1 ps       49.9 ps
S10                    entry mux, 44-bit add, write-back     73.2 ps       15.8 ps
P0                     ``cmd_valid`` to the command and      39.2, 44.2    49.8, 44.8
                       operand registers' enables            ps            ps
R0                     row select                            69.2 ps       19.8 ps
R1                     quotient estimate, from the modulus   28.1, 50.7    60.9, 38.3
                       copy and from the row select          ps            ps
R2                     multiply-subtract                     64.4 ps       24.6 ps
R3                     remainder and correction              27.7 ps       61.3 ps
=====================  ====================================  ============  ============

The carry-save stages S2, S5 and S8 had 380 to 580 ps to spare, and
synthesis at 800 ps paid for the rest in area (1,441.9 um² against the
budget of 1,418.5 um²) and SLVT. The RTL of the grade therefore moves work
into those stages, keeps every register position and adds no stage. Each
change is listed below with the figure that called for it.

=======================  ==========================================================
Stage                    Change
=======================  ==========================================================
S1 to S9                 each multiply forms 17 radix-4 Booth rows and reduces them
                         to two in its first stage, and splits the carry-propagate
                         add over the next two (section 7.1). The byte products
                         and their adds needed 50 to 71 ps.

P0                       the command and operand registers load in every cycle,
                         and ``valid_p0`` (``cmd_valid`` and ``cmd_ready``)
                         qualifies them in P1 as before, so ``cmd_valid`` reaches
                         no enable

R0                       the row select is decoded one stage early into a one-hot
                         register for each lane, so that no select flop drives
                         more than one lane's 44 bits

R1, R2                   both multiplies take their variable operand two bits at a
                         time and pick 0, 1, 2 or 3 times the constant: 8 and 9
                         rows and four levels of 3:2 compressors, against 16 rows
                         and six levels. 3·MU and -3q are formed at LOAD.

Modulus copy             each lane has its own copy of q, -q, -3q, MU and 3·MU, so
                         no copy drives more than one lane

R3                       r, r - q and r - 2q are formed side by side from the
                         carry-save pair, each difference through one 3:2
                         compressor, and r ≥ k is taken exactly for any
                         constants (section 2.4) from the carries out of s + c
                         and of s + c - k
=======================  ==========================================================

The worst setup path of each stage of the new RTL at 800 ps is given below,
placed (scan flops in, chains stitched, clock gates, OCV and uncertainty,
ideal clocks) and routed (built tree, extracted wires), from runs r23 and
r24. Path delay runs from the launching register's output to the capturing
pin. The tile's figures are those of the tile alone and the top's those of
the top with the tile's view.

=======================  =========================  =====================  =====================
Stage                    Work                       Placed: path, slack    Routed: path, slack
=======================  =========================  =====================  =====================
S1                       T, Booth rows to two       652.8, +14.8 ps        638.8, +16.6 ps
S2                       T, low half of the add     656.1, +28.1 ps        617.2, +40.1 ps
S3                       T, high half and rounding  634.1, +32.9 ps        608.4, +45.8 ps
S4                       m, Booth rows to two       625.8, +21.1 ps        629.5, +31.7 ps
S5                       m, low half of the add     616.0, +52.8 ps        606.8, +55.9 ps
S6                       m, high half of the add    627.1, +48.2 ps        575.4, +82.9 ps
S7                       U, Booth rows to two       660.8, +5.6 ps         639.2, +25.5 ps
S8                       U, carry of the low half   637.3, +36.2 ps        624.5, +36.7 ps
S9                       U, high half of the add    642.8, +31.1 ps        639.0, +31.0 ps
S10                      accumulate loop            600.0, +86.0 ps        629.7, +36.8 ps
S11                      output register to pins    52.4, +92.9 ps         48.8, +100.9 ps
P0                       operands in                88.8, +119.3 ps        163.3, +15.9 ps
P0                       command in                 127.9, +204.3 ps       162.7, +131.2 ps
R0                       row select                 588.5, +95.1 ps        597.1, +66.6 ps
R1                       quotient estimate          628.4, +63.8 ps        658.5, +9.4 ps
R1                       from the modulus copy      626.3, +56.5 ps        638.7, +19.7 ps
R2                       multiply-subtract          606.7, +75.8 ps        612.8, +41.6 ps
R3                       remainder and correction   619.9, +61.3 ps        658.7, +20.0 ps
R4                       results out                100.3, +76.3 ps        118.9, +50.0 ps
=======================  =========================  =====================  =====================

Synthesis at 800 ps gives the tile 1,403.4 um² of cells, within its budget,
with 14.2% SLVT, and the top 13,334 cells with 7.3% SLVT (run r23). Every
stage of both levels meets 800 ps once routed, and the routed paths have at
least 89 ps more at 889 ps. The S10 loop stays in one cycle with no
exception.

10.3 What stays the same
------------------------

The core's issue logic counts the block's latencies and the chip's floorplan
holds its outline and pins, so the grade keeps them all.

- The pipeline of section 3: 13 register stages from operand to entry, a
  READ's result in cycle n + 19 and ``cmd_err`` in cycle n + 2.
- The outlines: the tile 51.57 um square (at most 2,660 um²) and the top
  286.2 x 257.85 um (at most 73,800 um²), with the same pins.
- The tile's synthesized cell area of 1,418.5 um², which fills its core to
  58%, as a budget that synthesis must meet before layout. The tile's outline
  is held at the 183 rows that this area gave, and the grade's netlist
  (1,403.4 um²) fills it to 57.5%.
- Every other target: SLVT at most 28% of cells, static drop of 0.5% in the
  tile and 2.5% at the top, routing layers, channels, crossing skew of 15 ps
  at SS and FF, hold at FF with 8 ps of uncertainty, 16 MACs per cycle and a
  four-cycle readout.
- Clock, mode, reset and port names, and the benches, which pass unchanged
  at both periods (section 8).

11. Clock gating and power
==========================

11.1 Gated banks
----------------

Each pipeline bank that only carries a command's data is clocked through a
gate that opens one cycle ahead of the data, on the valid that travels with
it. Every gate is the clock-gate wrapper (``mxu_clock_gate``, ICGx2) with
its test enable on ``scan_en``, so every gate is open in shift and follows
its enable in capture. A gated bank holds its last value, which is read only
beside the valid of the same stage. The gated banks are listed below.

=========================  ======================================  ==========  ==========================
Bank                       Enable                                  Registers   Gates
=========================  ======================================  ==========  ==========================
Tile S1 to S9              ACC valid of the stage before           33 to 129   9 per tile, one a stage
                           (``s0_acc``, then ``acc_pipe``)         a stage
P1 ``tile_a``, ``tile_b``  ``valid_p0`` or the LOAD issue          32 a word   8, one a word
P1 entry, row and tag      ``valid_p0`` or the LOAD issue          12          1
R1, R2, R3 of each lane    ``lane_valid[0]``, ``[1]``, ``[2]``     48, 66, 32  12, one a stage and lane
=========================  ======================================  ==========  ==========================

The tile keeps its 19 gates of release 2.0 (16 entries, the read and output
registers and the modulus registers), so it has 28 gates in all, and the top
21. The registers listed below stay clocked in every cycle.

=======================  ==========  ==============================================================
Registers                Count       Reason
=======================  ==========  ==============================================================
Tile S0                  72 a tile   Their enable would ride the broadcast, and their inputs stand
                                     still while P1 holds.
P0                       270         Port registers. Behind gates on ``cmd_valid`` they stood a
                                     gate's lead from the other port registers (section 11.2).
R0                       176         It captures the readout crossing, already late at FF, and its
                                     inputs stand still between READs.
R4 result                134         Port registers, on their load enable as in release 2.0.
Modulus copies           528         On the LOAD's enable. One gate a lane left them up to 185 ps
                                     behind the lane's Barrett registers.
Control, valids, tags    696, and    One bit each, or needed in every cycle.
                         87 a tile
=======================  ==========  ==============================================================

11.2 Clock structure
--------------------

The tree builder builds a subtree behind each gate but balances neither one
gate against another nor a gated bank against the ungated registers. A
gate's registers therefore come one gate and one subtree after its clock
pin. This lead was measured on the routed layouts of release 2.1, the tile
in run r29 and the top in run r31 (``make tile-gate-leads``, ``make
top-gate-leads``):

=============================  ==================  ==================
Gates                          Lead at SS          Lead at FF
=============================  ==================  ==================
Tile, 28 gates                 55 to 96 ps         31 to 53 ps
Top, P1's 9 gates              105 to 163 ps       62 to 90 ps
Top, Barrett lanes' 12 gates   60 to 208 ps        34 to 131 ps
=============================  ==================  ==================

In the tile the stock tree puts the gates in the register tree, and a path
between two gated stages loses only the common path below the gates: the
stage table after the tree lists the gate-enable paths with more than 500 ps
of slack and every stage S1 to S9 with at least +16.2 ps at 800 ps (run
r32). Its hold repair keeps 10 ps on the tile's own paths and 15 ps on the
registers behind ``in_*``, ``rst_n`` and ``scan_in``, whose paths start on
the top's registers in flat timing.

At the top the Barrett lanes' gates hang on a tap off the clock root, and
P1's gates on a tap off the H-tree's feed, which gives them the tiles'
share of wire (section 6). P1's tap is delayed until its latest register
meets its tiles, and each P1 leaf that is early is padded up to them, as
the other crossing registers are. Each Barrett gate is padded up to the
latest lane bank, and the lanes' tap then up to the register tree. The walk
that finds a gate's bank passes the tree builder's buffers and inverter
pairs alike. A gated bank's path is mostly cells where the register tree's
is partly wire, so on that balance the gated banks stand about 20 ps before
the register tree at FF. After routing, a Barrett gate whose bank is short
of setup from R0, which stands late with the crossing registers, takes delay
cells while its bank's own paths keep more slack. Delay cells are BUFx2,
which gives about twice the delay per unit of switching energy of BUFx4f.

P0 was gated first, with its gates on a tap of their own. Sign-off's clock
check then found 268 of 415 port registers up to 86 ps from their mean
against 40 ps at 800 ps. Padding each bank brought them within 25 ps, but
the routed hold repair put up to six buffers on the operand inputs and their
setup missed by 38.8 ps, so P0 loads in every cycle as before.

11.3 Workloads and power
------------------------

Power is taken from the whole block, the top's routed netlist with the 16
tiles' routed netlists, at TT with the parasitics that sign-off extracts,
from a gate-level run of the top testbench (``make power``). Each figure
is the average over the window from the first to the last accepted command
of its case, since the full-rate workload spends about 13% of its run in
reset, register writes and the APPLY. The three cases are listed below.

================  ===================================================================
Case              Commands
================  ===================================================================
``workload``      sign-off's full-rate case: 4,096 ACCs, then the readout
``quarter_load``  1,024 ACCs to random tiles, one in every four cycles, with
                  ``cmd_valid`` low and new random fields in the three between
``idle``          a LOAD, one ACC to each of four tiles, 2,000 cycles with
                  ``cmd_valid`` low and new random fields, then those tiles' READs
================  ===================================================================

The targets at each grade are idle power at most 15% and quarter-load power
at most 40% of full-rate power, and sign-off's own full-rate figure at most
1% above release 2.1's (109.42 mW at 889 ps, 121.46 mW at 800 ps), as it was
2% above release 2.0's for release 2.1. The figures of release 2.2 (run r37)
are given below.

=================================  ================  ================
Figure                             889 ps            800 ps
=================================  ================  ================
Full rate, window                  110.8 mW          121.5 mW
Quarter load, window               42.6 mW           45.8 mW
Idle, window                       16.4 mW           16.6 mW
Quarter load / full rate           38.4%             37.7%
Idle / full rate                   14.8%             13.7%
Sign-off's full rate, whole run    110.47 mW         122.63 mW
Release 2.1, sign-off's full rate  109.42 mW         121.46 mW
=================================  ================  ================

All three targets are met at both grades. The spares and the clock trees
that they reshaped added about 1.1 mW to sign-off's figure, against the
0.07 mW first estimated, which leaves it 0.05 mW under its cap at both
grades (run r34, section 6). Sign-off's own full-rate figure
counts each tile at its own bench's workload, an ACC in every cycle, in
which every gate is open, so the gates can only cost there: each tile's
gates, clock buffers and hold buffers add 0.12 mW at 800 ps over release
2.0, 1.9 mW over the 16 tiles, within the 2.38 mW that 2% allows. The top's
gated registers save 0.82 mW at 889 ps, which its gates, clock and hold
buffers take back. The gated layouts of run r27 drew 111.1 and 123.3 mW,
over the caps, until hold was repaired once on the routed top, setup repair
before routing changed only failing cells, the scan chains walked gated and
ungated flops apart, the delay cells shrank and the tile's own paths took a
10 ps hold margin (run r28). The crossing balance of run r30 then added
0.4 mW at 800 ps in delay cells and hold buffers, which leaves sign-off's
figure 0.03 mW under its cap at 889 ps and 0.02 mW under it at 800 ps.
While the block is idle, P0 still loads the operand buses in every cycle,
but P1's gates keep the change from the tiles.

12. Base for metal-only changes
===============================

From release 2.2 both levels carry what a later fix needs to be made in the
metal layers alone: a revision register whose every bit can be changed by
moving one strap, and groups of spare cells near every register of the top
and in every quarter of the tile. The layouts of release 2.2 were built with
them in run r34m.

12.1 Revision pairs
-------------------

Each bit of REVISION (Sabal-MXU interface, section 6.8) is one instance of
the constant-cell wrapper ``mxu_constant``: a TIEHIx1 and a TIELOx1 cell,
both kept, with the bit's net strapped to one of them. Both cells and their
output nets are ``dont_touch`` in synthesis and from the start of the
floorplan stage, ahead of its dead-logic removal and tie-fanout repair, so
the unused cell stays and the used one is never replaced. After global
placement each pair is fixed as two abutting cells in one row of the south
strip, at the nearest free sites to the read-mux gate that its strap
drives. The tie outputs are on M1 and signals route from M2, so the strap of
a bit is moved by a change of V1 and M2 alone. The twelve pairs take
1.05 um².

12.2 Spare groups
-----------------

The reserve is sized from release 1.1's ECO, the depth log at the top, which
added 24 registers (14 core-domain scan flops and 10 ``reg_clk``
synchronizer flops) and about 59 gates. Each level holds about three changes
of that size, as listed below.

=======  ================================================  ==========================================
Level    Reserve                                           Groups
=======  ================================================  ==========================================
top      at least 45 scan flops, 30 ``reg_clk`` flops and  in the west strip on its east side, in the
         200 gates                                         channels and in the south strip, every top
                                                           register within 25 um of a group
tile     about 60 cells, 8 or more of them flops           one in each quarter and one at the
                                                           accumulate loop's entry registers
=======  ================================================  ==========================================

A group holds one TIELOx1, which drives every input of the group, and its
gates and flops, packed about 4 um wide around the group's place. Gate
outputs are left open. Every spare is LVT. The gates, the tie cell and its
net are ``dont_touch``, while the flops stay free, since the tree builder
stops on a ``dont_touch`` sink. Core-domain spare flops are SDFHx1 scan
flops with D tied low, clocked from the register tree (at the top) or the
ungated clock (in the tile), created after global placement and before the
chains are stitched, so they are stitched by place with the other flops and
stay on their chain when a change takes them. Spare ``reg_clk`` flops are
plain DFFHQNx1 flops named ``u_sync_spare_*``, under the synchronizer rule
of section 4.3, with D tied low and QN open.

The top's groups are placed by sweeping each region along its length and
putting a group as far along as the first register not yet covered allows,
on the region's line: 17 um east of the core edge in the west strip, the
middle of the south strip, and the register's own place in a channel. The
sweep covers every register within 21 um, which leaves room for the moves of
legalization. Scan flops go one to each group and the rest by the ingress,
handshake and register-port registers that a group serves. ``reg_clk``
flops go to the south strip's groups by the ``reg_clk`` registers that they
serve. Channel groups hold six gates, and the strip groups share the rest of
at least 220. The groups of run r34m are listed below.

===============  ========  ==========  =============  =====  ====  =========
Region           Groups    Scan flops  ``reg_clk``    Gates  Ties  Area
                                       flops
===============  ========  ==========  =============  =====  ====  =========
west strip       9         35          0              117    9
channels         9         9           0              54     9
south strip      4         4           32             52     4
top, in all      22        48          32             223    22    48.2 um²
tile, each       5         10          0              45     5     8.3 um²
===============  ========  ==========  =============  =====  ====  =========

The reset mends of run r38 took three of the west strip's gates, an
inverter in one group and a NOR2 and an AO22 in another, so 220 spare gates
remain free at the top.

The farthest top register lies 20.5 um from its nearest group (run r34m). In
the tile each group holds a tie cell, two scan flops and nine gates, and the
loop's group stands at the centre of the ``u_accum.g_entry*`` registers.
The spares add 48.2 um² at the top and 8.3 um² in each tile. The tile's
synthesized area budget of 1,418.5 um² applies to the synthesized netlist,
without the spares.

12.3 Route without overflow
---------------------------

The top's global route of release 2.1 left 159 tracks of overflow on the
middle channel's mouth in the west strip (run r31), where every horizontal
route into that channel passes an 11 um gap on M2, M4 and M6. Of the 410
nets that crossed it, 158 were operand bits whose port buffers global
placement had put into the mouth, outside the strips region, so that each
bit ran into the channel and back to its P0 register, and 118 were wires of
Barrett lane 3's quotient estimate, which had been placed across the mouth.
Ports are therefore not buffered in global placement and get their buffer
at the pin afterwards, the channel side of each mouth is closed to global
placement only, and the placement density is 0.55. The route stage's setup
repair moves no cell: with its moves of cells off the supply rails that sag
most, two gcell edges stood a track over capacity after it (run r34f). The top and the tile
reach detailed routing with no overflow in any route of the stage (run
r34m).

12.4 A metal-only change
------------------------

A change on this base takes the steps below.

1. The RTL change is made as section 9.2 describes, with REVISION_METAL
   raised by one, and synthesized on its own to find the registers and gates
   that it needs.
2. Each new register takes a spare flop of the nearest group: a core-domain
   register a scan flop, which keeps its place on its chain, and a new
   synchronizer a ``reg_clk`` spare. Each new gate takes a spare gate of the
   same function or builds it from the group's NAND, NOR and inverter cells.
3. The spares' inputs are moved from the group's tie net to the new logic,
   and the loads of the changed nets to the spares' outputs, in a script on
   the routed database. The METAL bits are changed by moving their straps.
4. Only the touched nets are rerouted (global route started and ended
   incrementally, their wires destroyed, detailed route), and the GDS is
   written again. No cell is added, moved or resized.
5. The sign-off configurations hold the base layers frozen, the routed
   netlist is proved equal to the changed RTL, and the benches run on both.

13. References
==============

S. Kırbıyık, M. Czupryńko, F. Krieger, F. Hirner and S. Sinha Roy,
*Efficient Parallelization of Large-Scale Modular Multiplication via
Low-Latency LogJumps*, Graz University of Technology. Section II-B gives the
Montgomery reduction used in section 2.2, and section III-A the bounds
reasoning behind deferred reduction and a bounded count of conditional
subtractions used in sections 2.2 and 2.3.
