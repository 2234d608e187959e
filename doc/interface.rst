.. ============================================================================
.. interface.rst : Sabal-MXU ports, commands and registers
.. ============================================================================

==================================
Sabal-MXU interface specification
==================================

1. Ports of the top
===================

Sabal-MXU (module ``sabal_mxu``) has a command interface, an operand
interface and a result interface towards the core on its west edge, and a
register port and the scan ports on its south edge. The core clock ``clk``
runs the first three, and the register port has its own clock ``reg_clk``,
asynchronous to ``clk``. The port budgets are derived in the Sabal-MXU
specification, section 7.2. The value of every output in every cycle is given
in sections 4 and 7.

The clock and reset ports of the core domain are listed below.

============  ====  ======  ========  ==================================================
Port          Dir   Width   Edge      Description
============  ====  ======  ========  ==================================================
``clk``       in    1       west      core clock, 889 ps
``rst_n``     in    1       west      core reset, active low, asynchronous assertion
============  ====  ======  ========  ==================================================

The command interface carries one command per cycle.

=============  ====  ======  ========  ==================================================
Port           Dir   Width   Edge      Description
=============  ====  ======  ========  ==================================================
``cmd_valid``  in    1       west      a command is offered

``cmd_ready``  out   1       west      the block accepts a command at an edge at which
                                       ``cmd_valid`` and ``cmd_ready`` are both high.
                                       Driven by a register ANDed with the synchronized
                                       core reset, so it falls as soon as ``rst_n`` falls

``cmd_op``     in    2       west      ``00`` ACC, ``01`` READ, ``10`` ZERO, ``11``
                                       reserved

``cmd_tile``   in    4       west      accumulator tile. A value at or above ``ENTRIES``
                                       is refused

``cmd_row``    in    2       west      row for READ, ignored otherwise

``cmd_tag``    in    6       west      returned on ``res_tag`` with a READ's result,
                                       ignored otherwise

``cmd_err``    out   1       west      one-cycle pulse for a refused command
=============  ====  ======  ========  ==================================================

The operands are sampled with every accepted command and used only by ACC.

============  ====  ======  ========  ==================================================
Port          Dir   Width   Edge      Description
============  ====  ======  ========  ==================================================
``opa_data``  in    128     west      row vector, ``a[i] = opa_data[32*i +: 32]``, i = 0
                                      to 3

``opb_data``  in    128     west      column vector, ``b[j] = opb_data[32*j +: 32]``, j
                                      = 0 to 3
============  ====  ======  ========  ==================================================

The result interface returns one row of a tile per READ, without
back-pressure.

=============  ====  ======  ========  ==================================================
Port           Dir   Width   Edge      Description
=============  ====  ======  ========  ==================================================
``res_valid``  out   1       west      a result is on ``res_data`` in this cycle

``res_data``   out   128     west      lane j, ``res_data[32*j +: 32]``, is element (row,
                                       j) of the tile read, reduced to [0, q)

``res_tag``    out   6       west      the ``cmd_tag`` of the READ
=============  ====  ======  ========  ==================================================

The register port is on the south edge.

=============  ====  ======  ========  ==================================================
Port           Dir   Width   Edge      Description
=============  ====  ======  ========  ==================================================
``reg_clk``    in    1       south     register port clock, 5 ns, asynchronous to ``clk``

``reg_rst_n``  in    1       south     register-port reset, active low, asynchronous
                                       assertion

``reg_req``    in    1       south     request, held with the fields below until
                                       ``reg_ack``

``reg_we``     in    1       south     1 write, 0 read

``reg_addr``   in    4       south     register address

``reg_wdata``  in    32      south     write data

``reg_ack``    out   1       south     one-cycle acknowledge. Driven by a register ANDed
                                       with the synchronized register-port reset, so it
                                       falls as soon as ``reg_rst_n`` falls

``reg_rdata``  out   32      south     read data in the cycle of ``reg_ack``, 0 in every
                                       other cycle
=============  ====  ======  ========  ==================================================

The scan ports are on the south edge.

=============  ====  ======  ========  ==================================================
Port           Dir   Width   Edge      Description
=============  ====  ======  ========  ==================================================
``scan_en``    in    1       south     shift enable and test enable of the clock gates, 0
                                       in mode ``func``

``scan_mode``  in    1       south     test mode, bypasses the reset synchronizers, 0 in
                                       mode ``func``

``scan_in``    in    8       south     chain inputs

``scan_out``   out   8       south     chain outputs, tied low until the chains are
                                       stitched
=============  ====  ======  ========  ==================================================

2. Tile ports
=============

The physical tile ``mxu_tile`` is hardened once and placed 16 times as
``u_tile_<i>_<j>`` (row i, column j, each 0 to 3), without a parameter
override. Tile (i, j) receives ``a[i]`` and ``b[j]`` and holds element (i, j)
of every accumulator tile. Its inputs go straight to its S0 registers and
``out_data`` comes straight from its S11 register, so every path across the
tile boundary is a register-to-register path of one cycle through the top's
wiring. Its ports are listed below.

============  ====  =============  ==================================================
Port          Dir   Width          Description
============  ====  =============  ==================================================
``clk``       in    1              core clock

``rst_n``     in    1              synchronous reset, active low, driven by a
                                   register at the top that copies the synchronized
                                   core reset. It clears the tile's valid bits only

``scan_en``   in    1              shift enable and test enable of the tile's clock
                                   gates

``scan_in``   in    2              chain inputs

``scan_out``  out   2              chain outputs, tied low until stitching

``in_acc``    in    1              ACC valid, from a P1 register at the top

``in_read``   in    1              READ valid, already qualified by the tile's row.
                                   The top drives one read enable per tile row

``in_zero``   in    1              ZERO valid

``in_load``   in    1              LOAD valid. ``in_a`` carries q and ``in_b``
                                   carries q'

``in_entry``  in    ENTRY_BITS     accumulator tile index, ``ENTRY_BITS =
                                   clog2(ENTRIES)``

``in_a``      in    32             row operand ``a[i]``

``in_b``      in    32             column operand ``b[j]``

``out_data``  out   44             the entry read by the last completed READ into
                                   this tile, held between READs
============  ====  =============  ==================================================

The 16 read buses run across the array to the R0 registers, so ``out_data``
holds its value between READs to avoid toggling them. It changes only at the
11th rising edge of ``clk`` after the edge that samples ``in_read``, and only
if ``rst_n`` was high at that sampling edge and at each of the ten edges after
it. It then shows the addressed entry as it was before that READ cleared it.
A READ that is in the tile when ``rst_n`` is low at any of those edges never
reaches ``out_data``, which keeps its old value through the reset. The READ
still clears its entry if ``rst_n`` was high at the sampling edge and the nine
edges after it, since the entry's enable is registered one edge before the
clear. Before the first completed READ after power-up its value is unknown.

The other commands obey the same reset rule. ACC and ZERO act on the entries,
and LOAD clears them, only if ``rst_n`` was high at the sampling edge and the
nine edges after it. LOAD copies q and q' if ``rst_n`` was high at its
sampling edge.

``in_load`` must follow the last ``in_acc`` by at least six cycles (the top
leaves 20). A LOAD sampled two edges after an ACC gives that ACC the new q
and q', and one sampled three to five edges after it gives the new q with the
old q', so a READ between them returns a sum under mixed constants.

3. Commands
===========

3.1 Command set
---------------

The block executes the commands below. The value in force of ``ENTRIES`` is
given in the Sabal-MXU specification, section 1, and can be read from the
CONFIG register.

=======  ========  ==============================================================
Code     Name      Effect of an accepted command
=======  ========  ==============================================================
``00``   ACC       for every i and j, entry (i, j) of tile ``cmd_tile`` is
                   increased by U(``a[i]``, ``b[j]``) modulo 2^44. The depth
                   count of the tile increments and its row mask clears

``01``   READ      row ``cmd_row`` of tile ``cmd_tile`` is returned on
                   ``res_data``, with ``cmd_tag`` on ``res_tag``, and its four
                   entries are cleared. The row's bit of the tile's row mask is
                   set

``10``   ZERO      all 16 entries of tile ``cmd_tile`` are cleared, with its
                   depth count and row mask

``11``   reserved  always refused
=======  ========  ==============================================================

U and the readout reduction are defined in the Sabal-MXU specification,
sections 2.2 to 2.4, bit for bit for every input. A READ of a row that holds
a sum of products below q returns ``Σ a·b·2^-32 mod q`` in each lane.

3.2 Refused commands
--------------------

A command can be refused for one of three reasons. A refused command
completes its handshake like any other, has no effect on entries, counts,
masks or results, raises ``cmd_err`` and sets exactly one sticky error bit in
STATUS. The checks are made in the order of the table below, and only the
first that applies is reported.

=========  =============  =======================================================
Priority   Error          Condition
=========  =============  =======================================================
1          ``ERR_OP``     ``cmd_op = 11``, whatever the other fields

2          ``ERR_TILE``   ``cmd_tile ≥ ENTRIES``, for ACC, READ and ZERO. No
                          error is possible when ``ENTRIES`` is 16

3          ``ERR_DEPTH``  ACC to a tile whose depth count is 4,096
=========  =============  =======================================================

3.3 Depth guard
---------------

The depth guard keeps, for every accumulator tile, a count of accepted ACCs
(0 to 4,096) and a mask of the four rows read since the last ACC. It changes
only on accepted commands that are not refused, as listed below.

==========================  ==================================================
Event                       Count and mask
==========================  ==================================================
ACC                         count + 1, mask cleared

READ of row r               mask bit r set. When all four bits are set, count
                            and mask are cleared

ZERO                        count and mask cleared

APPLY (the LOAD)            every count and mask cleared

core reset                  every count and mask cleared
==========================  ==================================================

The 4,096th ACC after a clear is accepted and the 4,097th is refused. A READ
of a row already read sets no new bit. An ACC between READs clears the mask,
so the four rows must be read again before the count clears. With operands
below q no entry can overflow (Sabal-MXU specification, section 2.5).

4. Command timing
=================

Cycle n is the ``clk`` period that ends at edge n. A command is in cycle n
when ``cmd_valid`` and ``cmd_ready`` are both high at edge n. The outputs that
follow a command in cycle n are listed below.

================================  ============  ========================================
Event                             Cycle         Note
================================  ============  ========================================
``cmd_err`` of a refused command  n + 2         one cycle only

sticky error set in the core      n + 2         seen in STATUS as in section 8.4

ACC held in its entries           from n + 13   seen by a READ in cycle n + 1 or later

result of a READ                  n + 19        ``res_valid``, ``res_data`` and
                                                ``res_tag`` for one cycle, in command
                                                order
================================  ============  ========================================

``cmd_ready`` is high whenever the block can take a command. It is low in a
core reset, from the reset until the first APPLY has completed, and while an
APPLY drains the pipeline (section 8.2). It does not fall for refused
commands, for READs or for back-to-back ACCs to one tile, so an ACC can be
accepted in every cycle. A tile's four rows can be read in four consecutive
cycles, and their results come out in four consecutive cycles.

Between their events the outputs hold defined values. ``res_valid`` is low
except in a result cycle. ``res_data`` and ``res_tag`` keep the last result
while ``res_valid`` is low, and before the first result after power-up they
are undefined. A core reset can replace them, at one of the first two
``clk`` edges at which ``rst_n`` is low, with the result of a READ that the
reset cut off. They then hold that whole result and its own tag, without
``res_valid``, and never a mix of two results. ``cmd_err`` is low except for
its pulse. Every READ produces exactly one result and no other command
produces one.

5. Commands that meet
=====================

ACC, READ and ZERO all act on the entries at the same pipeline stage, in
command order. Commands to different accumulator tiles never interact. The
outcome for commands to one tile in consecutive cycles is listed below.

========================================  ========================================
Commands, in order                        Outcome
========================================  ========================================
ACC, ACC                                  both products added, no bubble

ACC, READ of row r                        the READ returns the sum including the
                                          ACC

READ of row r, ACC                        the READ returns the value before the
                                          ACC. Row r then holds only the ACC's U
                                          and the other rows their sums plus U

READ of row r, READ of row r              the first returns the sum, the second 0
                                          in every lane

ACC, ZERO                                 the entries are 0 after the ZERO

ZERO, ACC                                 the entries hold the ACC's U

READ of row r, ZERO                       the READ returns the sum

ZERO, READ of row r                       the READ returns 0 in every lane

any command, refused command              as if the refused command had not been
                                          offered
========================================  ========================================

A READ of tile e followed at once by an ACC to another tile returns the
entries of tile e. The order of commands at the interface is the only order
that matters, and no spacing between them is required.

6. Register map
===============

6.1 Summary
-----------

The register port holds the staged modulus and constants, the control and
error-clear triggers, the status, the configuration and the revision.
Addresses 8 to 15 read 0, and writes to them, as to every read-only register,
are acknowledged and ignored.

======  ========  ============  ============  ========================================
Addr    Name      Access        Reset         Contents
======  ========  ============  ============  ========================================
0       Q         RW            none          modulus q, staged
1       QINV      RW            none          q' = -q^-1 mod 2^32, staged
2       MU        RW            none          MU = floor(2^45/q), staged
3       CTRL      W, reads 0    no state      APPLY trigger
4       STATUS    R             see 6.5       busy, applied, sticky errors
5       ERRCLR    W, reads 0    no state      error clear trigger
6       CONFIG    R             constant      ``ENTRIES``
7       REVISION  R             constant      release and metal revision
8-15                                          reads 0, writes ignored
======  ========  ============  ============  ========================================

The staged values take effect only through an APPLY (section 8). A read of
Q, QINV or MU returns the staged value, which is undefined until it has been
written once after power-up.

6.2 Q, QINV (addresses 0 and 1)
-------------------------------

Each is one 32-bit field.

========  ========  ============  ==========  ========================================
Bits      Field     Access        Reset       Description
========  ========  ============  ==========  ========================================
31:0      Q         RW            none        odd modulus, 2^30 < q < 2^31 for the
                                              bounds to hold

31:0      QINV      RW            none        -q^-1 mod 2^32
========  ========  ============  ==========  ========================================

6.3 MU (address 2)
------------------

MU has one 16-bit field.

========  ========  ============  ==========  ========================================
Bits      Field     Access        Reset       Description
========  ========  ============  ==========  ========================================
31:16               R             0           read 0, writes ignored

15:0      MU        RW            none        floor(2^45/q). The readout uses all 16
                                              bits
========  ========  ============  ==========  ========================================

6.4 CTRL (address 3)
--------------------

A write with bit 0 set starts an APPLY transfer. A write with bit 0 clear
does nothing. CTRL reads 0.

========  ========  ============  ==========  ========================================
Bits      Field     Access        Reset       Description
========  ========  ============  ==========  ========================================
31:1                W                         ignored
0         APPLY     W                         1 starts an APPLY
========  ========  ============  ==========  ========================================

6.5 STATUS (address 4)
----------------------

STATUS is read only. BUSY is register-port state. APPLIED and the three
errors are core-domain levels read through two-flop synchronizers without
reset, so a change in the core is seen by a read sampled at the fourth
``reg_clk`` edge after it, or later.

========  ===========  ======  ================  ====================================
Bits      Field        Access  Reset             Description
========  ===========  ======  ================  ====================================
31:13                  R       0                 read 0

12        DEPTH_MULTI  R       0 by ``rst_n``    an ACC was refused by the depth
                                                 guard while ERR_DEPTH was already
                                                 set

11:8      DEPTH_TILE   R       0 by ``rst_n``    ``cmd_tile`` of the first ACC
                                                 refused by the depth guard since
                                                 ERR_DEPTH was last clear

7:5                    R       0                 read 0

4         ERR_TILE     R       0 by ``rst_n``    a command had ``cmd_tile ≥ ENTRIES``

3         ERR_OP       R       0 by ``rst_n``    a command had the reserved code

2         ERR_DEPTH    R       0 by ``rst_n``    the depth guard refused an ACC

1         APPLIED      R       0 by ``rst_n``    a modulus has been applied since the
                                                 last core reset

0         BUSY         R       0 by              a transfer is open
                               ``reg_rst_n``
========  ===========  ======  ================  ====================================

DEPTH_TILE and DEPTH_MULTI are present from release 1.1 and read 0 in
earlier releases. They are a first-error log of the depth guard. DEPTH_TILE
never changes while ERR_DEPTH reads 1, so software reads the tile that hit
its bound without scanning the tiles, and DEPTH_MULTI tells it that later
ACCs were refused too, possibly to other tiles. Both read 0 whenever
ERR_DEPTH reads 0. DEPTH_TILE changes only after an error clear of
ERR_DEPTH. ERR_DEPTH can be low for less than a ``reg_clk`` cycle when an ACC
is refused again just after the clear, so between the ERRCLR write and the
close of its transfer a read can show the old log or the new one, each with
ERR_DEPTH 1. The outcomes are listed below.

==========================================  =====================================  ===============
Case                                        DEPTH_TILE                             DEPTH_MULTI
==========================================  =====================================  ===============
ERR_DEPTH reads 0                           0                                      0

first refused ACC while ERR_DEPTH is clear  its ``cmd_tile``, in the same read     0
                                            that first shows ERR_DEPTH 1

later refused ACCs while ERR_DEPTH is set   unchanged                              1

error clear with ERRCLR bit 2 set           0 with ERR_DEPTH                       0 with
                                                                                   ERR_DEPTH

refused ACC in the clear cycle of that      unchanged, since ERR_DEPTH stays set   1
clear (section 8.3)

core reset                                  0                                      0

register-port reset alone                   not touched                            not touched
==========================================  =====================================  ===============

A read never returns bits of two different tiles, and never ERR_DEPTH 1 with
a DEPTH_TILE other than the logged tile. ERR_DEPTH keeps the visibility given
above, measured from the rise of ``cmd_err``, and DEPTH_TILE is visible in the
same read. DEPTH_MULTI has the same visibility, measured from the ``cmd_err``
of the refusal that sets it. The Sabal-MXU specification, section 4.1, shows
how the crossing gives this.

6.6 ERRCLR (address 5)
----------------------

A write with any of bits 4 to 2 set starts an error-clear transfer that
clears the matching sticky errors. A write with bits 4 to 2 all clear does
nothing. ERRCLR reads 0.

========  ==========  ======  ========  ============================================
Bits      Field       Access  Reset     Description
========  ==========  ======  ========  ============================================
31:5                  W                 ignored
4         ERR_TILE    W                 1 clears ERR_TILE
3         ERR_OP      W                 1 clears ERR_OP
2         ERR_DEPTH   W                 1 clears ERR_DEPTH
1:0                   W                 ignored
========  ==========  ======  ========  ============================================

6.7 CONFIG (address 6)
----------------------

CONFIG is a constant.

========  ==========  ======  ==========  ============================================
Bits      Field       Access  Reset       Description
========  ==========  ======  ==========  ============================================
31:5                  R       0           read 0
4:0       ENTRIES     R       constant    the number of accumulator tiles
========  ==========  ======  ==========  ============================================

6.8 REVISION (address 7)
------------------------

REVISION is a constant that names the release of the layout. RELEASE changes
with each release laid out in full. METAL is 0 in such a release and is raised
by one with each later change made in the metal layers alone.

========  ==========  ======  ==========  ============================================
Bits      Field       Access  Reset       Description
========  ==========  ======  ==========  ============================================
31:12                 R       0           read 0
11:8      METAL       R       constant    metal revision, 1 in the delivered layout
7:0       RELEASE     R       constant    release number, major in 7:4 and minor in
                                          3:0, 0x22 in the delivered layout
========  ==========  ======  ==========  ============================================

The delivered layout is release 2.2 with one change made in the metal layers
alone, which gives the resets the behaviour of section 9, and REVISION reads
0x0000_0122. Address 7 reads 0 in every release before 2.2, so software tells
the releases apart as follows.

==========================  =======================================================
REVISION reads              Release
==========================  =======================================================
0                           before 2.2. DEPTH_TILE and DEPTH_MULTI are present
                            from release 1.1 on, and nothing in the register map
                            tells 1.1 to 2.1 from earlier releases
0x0000_0022                 release 2.2 as laid out in full, whose resets differ
                            from section 9 (Sabal-MXU integration notes,
                            section 12)
0x0000_0122                 release 2.2 with the reset mends
Any other value with        the release that RELEASE names, with METAL metal-only
RELEASE 0x22 or higher      changes
==========================  =======================================================

CONFIG keeps the value of earlier releases, so software that compares the
whole CONFIG word is unaffected.

7. Register-port protocol
=========================

7.1 Requests
------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it samples ``reg_ack`` high. ``reg_ack`` is a
one-cycle pulse, and the edge at which ``reg_req`` and ``reg_ack`` are both
high completes the request. A request first sampled at edge r is answered with
``reg_ack`` high in cycle r + 1 and completes at edge r + 1, unless it is held
(section 7.2). A host may keep ``reg_req`` high after that edge to present the
next request. The port answers at most one request every two cycles, so
``reg_ack`` is never high in two consecutive cycles. A write takes effect by
the edge that completes it, and every later read returns its value.

``reg_rdata`` carries the read data in the cycle of a read's ``reg_ack``. It
is 0 in the cycle of a write's ``reg_ack`` and in every cycle in which
``reg_ack`` is low.

7.2 Held writes
---------------

A transfer is open from the CTRL or ERRCLR write that starts it until the
register side has seen, through its synchronizers, the core's acknowledge fall
and the core finish with the request. While a transfer is open, a write to Q,
QINV, MU, CTRL or ERRCLR is held, whatever its data. ``reg_ack`` is withheld,
and the write is performed and acknowledged after the transfer closes, as
though it had been first sampled at the first edge at which the transfer is
closed. BUSY, if set, clears at that same edge. Reads and writes to other
addresses are answered at once. The host keeps its request up meanwhile, so no
other request reaches the port while a write is held. The constants of an
APPLY are therefore never a mix of old and new values, and a write is never
refused.

8. Modulus and error transfers
==============================

8.1 Transfers
-------------

A CTRL write with APPLY set or an ERRCLR write with a non-zero mask starts a
transfer to the core. The request carries its type (apply or clear) and the
clear mask, and Q, QINV and MU stand still while it is open. In the first
``clk`` cycle in which the core sees the synchronized request (the copy
cycle, cycle c below) it copies Q, QINV, MU, the type and the mask, and it
uses only that copy. The transfer is a four-phase handshake. BUSY is set by
the write that starts it and cleared when it closes.

The timing of a transfer outside the resets is listed below. Edge r is the
``reg_clk`` edge at which the write that starts the transfer is first sampled
(sections 7.1 and 7.2). A first synchronizer stage that goes metastable can
resolve either way, so a crossing is taken by the first or the second edge of
the receiving clock after the change, and each figure is a range.

======================  ======================================  ==============================
Event                   Counted from                            Edge
======================  ======================================  ==============================
end of the copy cycle   edge r                                  3rd or 4th ``clk`` edge

BUSY clears             first ``clk`` edge at which the core's  5th to 7th ``reg_clk`` edge
                        acknowledge is high (edge c + 22 of
                        an APPLY, at which ``cmd_ready`` is
                        high again, and c + 3 of an error
                        clear)

BUSY clears after an    edge r                                  6th to 8th ``reg_clk`` edge
error clear
======================  ======================================  ==============================

The core's synchronizer takes the request at the first or second ``clk`` edge
after edge r, since the request reaches it within one ``clk`` period, and the
copy follows two edges later. The register side takes the acknowledge at the
first or second ``reg_clk`` edge after the ``clk`` edge that raises it, which
is one cycle before the edge counted from, and the request falls two
``reg_clk`` edges later. The core drops its acknowledge and the level that it
holds from the copy (section 9) three or four ``clk`` edges after that. Both
reach the register side within 4 · 889 + 889 = 4,445 ps of the fall of the
request, so the next ``reg_clk`` edge takes them, and BUSY clears two edges
after it. The acknowledge of an error clear rises within 6 · 889 = 5,334 ps
of edge r and is taken by edge r + 3.

8.2 APPLY
---------

In the copy cycle the core lowers ``cmd_ready``. It waits 20 cycles, so that
every command in flight has left the result register, then sends one LOAD
through the pipeline to every tile, loads the readout's Q and MU, clears every
depth count and row mask, and sets APPLIED. In the next cycle it raises its
acknowledge and ``cmd_ready``. ``cmd_ready`` is low in cycles c + 1 to c + 21
and high again in cycle c + 22. The outcome for commands that meet an APPLY is
listed below.

===========================================  ==============================================
Commands                                     Outcome
===========================================  ==============================================
accepted up to and including the copy cycle  complete under the old q, q' and MU. Every
                                             READ among them returns its result before
                                             ``cmd_ready`` rises again, and before the LOAD
                                             clears any entry

accepted after ``cmd_ready`` rises again     use the new q, q' and MU, on entries and depth
                                             counts cleared by the LOAD

offered while ``cmd_ready`` is low           not accepted
===========================================  ==============================================

Entries that were not read before the APPLY are lost. An APPLY with the same
constants as before is a re-apply, and it also clears every entry. An APPLY
written while ``APPLIED`` is 0 (after power-up or a core reset) proceeds in
the same way, and ``cmd_ready`` rises when it completes.

8.3 Error clear
---------------

In the cycle after the copy cycle (the clear cycle) the core clears the
sticky errors selected by the mask, and it raises its acknowledge in the next
cycle. An error set by a command refused in the clear cycle stays set, and one
refused earlier is cleared. Clearing ERR_DEPTH also clears DEPTH_TILE and
DEPTH_MULTI. An ACC refused by the depth guard in the clear cycle keeps
ERR_DEPTH set, so DEPTH_TILE keeps the tile that it held and DEPTH_MULTI is
set. An error clear changes only the
selected error bits and the log of a cleared ERR_DEPTH. It does not touch ``cmd_ready``, the entries, the depth
counts or the applied modulus, and it does not reload any constant.

8.4 Status across transfers
---------------------------

BUSY reads 1 in every request after the one that started a transfer, until
the transfer closes. The core sets APPLIED and updates the errors one cycle
before it raises its acknowledge, and both pass through synchronizers of the
same depth, so the new values are visible in STATUS before BUSY reads 0. The
outcomes that a host can see are listed below.

====================================  ============================================
Case                                  STATUS seen by the host
====================================  ============================================
first request after an APPLY write    BUSY 1, APPLIED as before

APPLY completes                       BUSY 0 only with APPLIED 1. BUSY 0 with
                                      APPLIED 0 is never seen after a valid APPLY
                                      unless a core reset follows

re-apply while APPLIED is 1           APPLIED stays 1 throughout

error clear completes                 BUSY 0 only with the selected bits 0, unless
                                      a new error of that kind has since set them
                                      again. DEPTH_TILE and DEPTH_MULTI read 0 with
                                      a cleared ERR_DEPTH. If an ACC refused after
                                      the clear cycle has set it again, DEPTH_TILE
                                      shows that ACC's tile in every read sampled
                                      at the fourth ``reg_clk`` edge after its
                                      ``cmd_err`` rises, or later

error raised by a command             seen in a read sampled at the fourth
                                      ``reg_clk`` edge after ``cmd_err`` rises, or
                                      later, with DEPTH_TILE for ERR_DEPTH
====================================  ============================================

9. Resets
=========

Each reset is asynchronous at its port and acts on its own domain. What each
clears and its minimum length are given in the Sabal-MXU specification,
section 4.2. No port accepts a command or a request while the logic behind it
is in reset. ``cmd_ready`` is low while ``rst_n`` is low, and ``reg_ack`` is
low while ``reg_rst_n`` is low. The outcomes where a reset
meets traffic are listed below.

======================================================  ============================================
Case                                                    Outcome
======================================================  ============================================
``rst_n`` falls with commands in flight                 ``cmd_ready`` falls at once, so no command
                                                        is accepted at an edge at which ``rst_n`` is
                                                        low. ``res_valid`` and ``cmd_err`` are low
                                                        from the first ``clk`` edge at which
                                                        ``rst_n`` is low, and commands in flight
                                                        give no result after it. Entries are
                                                        undefined until the next LOAD

first cycles after ``rst_n`` rises                      ``cmd_ready`` stays low until an APPLY
                                                        completes. The register port serves requests
                                                        as before. STATUS shows APPLIED 0, no error
                                                        and DEPTH_TILE and DEPTH_MULTI 0 in a read
                                                        sampled at the fourth ``reg_clk`` edge
                                                        after the first ``clk`` edge in reset, or
                                                        later

``rst_n`` meets an open transfer, in any phase          the transfer completes after the reset ends.
                                                        If the core still sees the request when the
                                                        reset ends, it takes it again, copies the
                                                        constants again and carries out the
                                                        operation before it acknowledges, and the
                                                        transfer closes only after that, even if
                                                        the register side has already seen an
                                                        acknowledge from before the reset. If the
                                                        core has seen the request fall, the transfer
                                                        closes when the register side sees the
                                                        acknowledge low. Held writes stay held until
                                                        it closes, and an acknowledge never closes
                                                        a transfer other than its own

``rst_n`` while no transfer is open                     the register port is not affected. A new
                                                        APPLY can be written at any time, and it
                                                        completes after the reset ends

``reg_rst_n`` falls during a request                    ``reg_ack`` falls at once. A request that
                                                        the host has not seen acknowledged must be
                                                        presented again. A write that the reset cuts
                                                        short is performed whole or not at all. A
                                                        write that was performed before the reset
                                                        may be repeated with the same outcome,
                                                        except that a repeated CTRL APPLY applies
                                                        again

``reg_rst_n`` meets an open transfer                    BUSY clears and any held write is dropped
                                                        without ``reg_ack``. The operation that the
                                                        core has copied is carried out with the
                                                        copied values, and the core drops its
                                                        acknowledge when it sees the request low.
                                                        Until the core has finished, the transfer
                                                        stays open though BUSY reads 0, so writes to
                                                        Q, QINV, MU, CTRL and ERRCLR after the reset
                                                        are held as in section 7.2

first cycles after ``reg_rst_n`` rises                  the first request is answered as in section
                                                        7.1. STATUS shows the core's APPLIED,
                                                        errors, DEPTH_TILE and DEPTH_MULTI, which
                                                        the reset does not touch

``rst_n`` and ``reg_rst_n`` together during a transfer  the operation is carried out at most once.
                                                        If it was an APPLY that was lost, APPLIED
                                                        stays 0 and ``cmd_ready`` stays low, and the
                                                        host writes it again
======================================================  ============================================

A request that the register port has raised is gated low as soon as
``reg_rst_n`` falls, whether or not ``reg_clk`` runs. The core takes it only
if its synchronizer has passed it on while the core is idle, and the ``clk``
cycles that the reset must contain (Sabal-MXU specification, section 4.2) see
it taken or dropped within the reset. A request cut short by the reset is
therefore either carried out once, with the constants staged before the
reset, or lost. STATUS tells which only for an APPLY written while APPLIED was
0 (APPLIED) and for an error clear (its error bits). After a register-port
reset that comes before the host has seen BUSY 0 for any other APPLY, the host
writes that APPLY again. The core holds a level, synchronized to ``reg_clk``,
from the copy until its acknowledge has fallen, and the register side keeps
the transfer open while that level is high. The acknowledge of an operation
taken before a register-port reset therefore never closes a transfer started
after it. In a core reset the level follows the core's synchronized request,
so it stays high across the reset while the core still sees the request and
will carry it out again.

10. Scan ports
==============

In mode ``func``, ``scan_en`` and ``scan_mode`` are held at 0 and
``scan_in`` is ignored. In mode ``shift`` both are 1 and both clocks run at
10 ns. ``scan_mode`` makes each synchronized reset follow its port, so the
resets are controlled directly from the pins during test. ``scan_out`` is
tied low in the RTL, and the chains are stitched by location after placement,
8 at the top and 2 in each tile. The top's chains and their order are given
with the stitched netlist.
