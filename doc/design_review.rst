.. ============================================================================
.. design_review.rst : Sabal-MXU plan review findings
.. ============================================================================

==========================
Sabal-MXU design review
==========================

1. Plan review
==============

The plan of Sabal-MXU was reviewed before design work by readers who had no
part in it. They worked concrete cases through the plan, recomputed its
budgets and reported only faults that they could show. The plan was then
fixed. Each finding is listed below with its failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Tests named
``+test=NAME`` are those of the top-level testbench (Sabal-MXU specification,
section 8).

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
R1   An APPLY is open and ``reg_rst_n``        high      Staging registers have no reset, and      ``+test=reg_reset``:
     falls, or the host rewrites Q, in the 20            writes to them and to CTRL wait while a   ``reg_rst_n`` at its minimum
     ns before the LOAD reads the staged                 transfer is open. The core copies Q,      length from each ``reg_clk``
     values. The tiles load zeros or a mix of            QINV, MU and the mask in the first cycle  cycle between the APPLY write
     bits, and STATUS reports a modulus                  it sees the request and uses only that    and the acknowledge, with
     applied that nobody wrote.                          copy.                                     traffic. ``+test=apply``.

R2   ``rst_n`` falls while ``cmd_valid`` and   high      The reset synchronizers use the kit's     ``+test=core_reset``,
     ``cmd_ready`` are high. The synchronizer            asynchronous-reset flops, so the          ``+test=reg_reset`` and
     delays the reset by two edges and                   synchronized reset asserts at once.       ``+test=reset_min``: each
     ``cmd_ready`` is a register, so READs               ``cmd_ready`` and ``reg_ack`` are gated   reset at several phases with
     accepted during the reset never return.             by it after their registers.              ``cmd_valid`` and ``reg_req``
     ``reg_ack`` likewise completes writes in                                                      high, once with ``reg_clk``
     reset, without end if ``reg_clk`` stops.                                                      stopped. The bench checks both
                                                                                                   outputs in every cycle.

R3   A STATUS read just after an APPLY write   high      BUSY is register-port state, set by the   ``+test=status``: STATUS read
     shows BUSY 0 and APPLIED 1, so software             write and cleared when the acknowledge    in every ``reg_clk`` cycle
     issues work that the APPLY then clears.             falls. The core updates APPLIED and the   across an APPLY at several
     APPLIED rising and BUSY falling can be              errors a cycle before it acknowledges.    clock phases, and the first
     seen a cycle apart, and a register-port             The status synchronizers have no reset.   read after ``reg_rst_n`` ends.
     reset clears the status synchronizers
     while the pipeline runs.

O1   READs and ZEROs take command slots, so a  high      None to the datapath. The specified       ``+test=workload``: ``FIGURE
     run that returns its results cannot                 throughput is one rank-one update per     macs_per_cycle`` (goal 16) and
     average 16 multiply-accumulates per                 cycle on a single-issue interface, so     ``FIGURE tile_read_cycles``
     cycle over all commands.                            the figure is taken over a stream of at   (goal 4).
                                                         least 4,096 ACCs offered every cycle,
                                                         and readout has a figure of its own. A
                                                         second read port was not taken, since
                                                         reads alongside updates are not asked
                                                         for.

O2   The stage count left out the input        medium    Latency stated as 13 with one spare       ``+test=directed`` checks the
     register. An ACC on the pins in cycle n             stage, kept for the arithmetic, and READ  cycles from an ACC to its READ
     is in its entry from n + 13, not n + 12,            latency as 19. The broadcast needs no     result. The netlist count of
     and READ returns in n + 19, so spending             register of its own.                      registers from ``opa_data`` to
     both claimed spare stages gives 15                                                            an entry gives 13 for both
     against the limit of 14.                                                                      operands.

O3   READ of row 1 of tile 2 in cycle n and    medium    The read register loads at edge 12 from   ``+test=directed``: N ACCs, a
     ACC to tile 5 in n + 1. A read register             the entry mux that feeds the adder, in    READ, then at once an ACC to
     loaded at edge 13 captures the cleared              the cycle of the clear. S11 is a second   another tile, and two
     entry or entry 5, never the sum.                    register at the tile pins.                back-to-back READs of one row
                                                                                                   (the sum, then 0).

O4   Operands at or above q give U above 2^32  medium    U is kept at 33 bits. The specification   ``+test=directed`` with
     (``a = b = 2^32 - 1`` with ``q = 2^31 -             defines the result for such operands by   operands at ``2^32 - 1``,
     1`` gives ``2^32 + 2^30 - 2``), and a               the model's arithmetic and limits the     compared with the model.
     32-bit adder input drops bit 32.                    no-overflow bound to operands below q.

B1   At about 1.6 W/mm² with bumps 50 um       medium    Shares set to 0.5% in the tile and 2.5%   Sign-off IR-drop check at both
     apart, a top fed at one point per bump              at the top. Each bump feeds the mesh      levels, the two figures adding
     drops about 2.7%, over a 2% share, while            across its width.                         to at most 3%. Runs r06 and
     a tile drops about 0.2% of a 1% share.                                                        r12: the tile drops 0.11% and
                                                                                                   the top 1.86% on VDD with the
                                                                                                   bumps as feeds, 1.97% in all.

B2   The cell target counts placed cells, but  medium    ``ENTRIES`` is set from the first         A trial tile through placement
     ``ENTRIES`` is set at synthesis. Repair,            synthesis, with the growth measured at    and clock tree, placed against
     the tree and hold buffers add 11% to                the first placement and tree. A count     synthesized cells, recorded in
     17%, so 24,000 synthesized cells per                still off is met by correcting the        runs r01 to r03.
     tile place at about 27,500 and the die              planned size, never by padding or
     at 450,000 or more, while ``ENTRIES``               cutting function.
     moves the total by only -1.5% to +3%.

B3   The P1-to-S0 and S11-to-R0 crossings      medium    The tile's insertion delay is taken from  Flat timing of both levels
     share only the clock root, so 5% OCV                the routed tile's views, written one      with each tile copy's
     acts on about 420 ps of latency at SS               corner per run without a driving cell on  parasitics (make top-flat-
     and 200 ps at FF. Hold at FF leaves                 the clock. Crossing skew budget 15 ps at  timing). Run r07 missed the
     about 14 ps for skew, while tile views              SS and FF, and the top's hold repair      budget (44.7 ps at SS). Run
     can be off by 25 ps to 40 ps, and a top             keeps a 25 ps margin on those endpoints.  r09 balances the tiles and
     balanced to such views misses hold.                 The tree is balanced per leaf, before     each crossing leaf, also after
                                                         and after routing (specification,         routing: crossing skew at most
                                                         section 6).                               5.1 ps at SS and 1.0 ps at FF,
                                                                                                   crossing hold +97.8 ps at SS
                                                                                                   and +43.5 ps at FF. Run r11:
                                                                                                   every crossing pair within
                                                                                                   10.4 ps.




===  ========================================  ========  ========================================  ==============================

The reviewers also recomputed the following and found them sound: the
per-stage logic budget, three stages for each multiply, the 44-bit loop even
at 16 entries, the input, output and command port paths, the Barrett stages,
the pin counts of the top's west edge and of the tile faces, the channel
capacity, the SLVT share, the depth guard at 4,095 to 4,097 updates with
READs and ZEROs interleaved, the low-half carry, and the modulus drain with
READs in flight.

2. Second review of the plan
============================

A second review of the plan, made after the fixes above, found the cases
below. Each is listed with the same columns.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
S1   The top's balanced tree puts the result   high      Port budgets count from the mean clock    Sign-off's slack and clocks
     registers a full insertion delay after              arrival at the block's registers. The     checks on the routed top (run
     the clock pin. Counted from the pin,                chip delivers the clock with the block's  r05): the result outputs meet
     that delay takes most of the 311 ps left            published insertion delay, and the port   their budget at SS and FF, and
     to the result outputs.                              registers are held within 30 ps of the    the port registers lie within
                                                         mean.                                     5.4 ps of the mean.

S2   The request to the core carried no type,  high      The request carries its type and its      ``+test=apply``: READs right
     so clearing a sticky error ran the APPLY            mask. An error clear changes only the     after each error clear return
     sequence. It reloaded the modulus,                  selected error bits and leaves            the sums accumulated before
     dropped ``cmd_ready`` and wiped every               ``cmd_ready``, the entries, the depth     it. ``+test=status`` clears
     accumulator.                                        counts and the modulus alone.             errors while new ones arrive.

S3   A write refused while a transfer is open  high      Writes are held. ``reg_ack`` is withheld  ``+test=status``: back-to-back
     is lost, so a host that rewrites Q, QINV            until the transfer closes, and then the   modulus changes.
     and MU around an APPLY can leave a mixed            write is performed. No write is refused.
     set of constants staged.
===  ========================================  ========  ========================================  ==============================

3. Review of the releases after 1.0
===================================

The STATUS change of release 1.1 (Sabal-MXU specification, section 2.6) and
the tile bench of release 1.0.1 were reviewed in the same way before the
patch was written. The three faults below were shown, all in release 1.1, and
the design of the change answers each of them.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
E1   ERR_DEPTH is 1 with DEPTH_TILE 7, and an  high      DEPTH_TILE changes only while the core's  ``+test=status``: an ACC to
     error clear of ERR_DEPTH meets an ACC               ERR_DEPTH is 0, so it keeps tile 7.       tile 8 swept over 14 cycles
     to tile 8 refused in its copy cycle.                DEPTH_MULTI (STATUS bit 12) is set by     around an ERR_DEPTH clear, at
     ERR_DEPTH stays 1 and the field goes                every refusal while ERR_DEPTH is set, so  three ``reg_clk`` phases. The
     from 0111 to 1000 with the synchronized             software knows that the log overflowed.   one refused in the clear cycle
     error still 1. A ``reg_clk`` edge                                                             leaves DEPTH_TILE 7 and
     between the bits' arrivals reads tile                                                         DEPTH_MULTI 1, and no read
     11, which was never refused.                                                                  shows a mix.

E2   ERR_DEPTH falls at an error clear and     medium    Each field bit has a two-flop             ``+test=status`` and
     the field clears one core cycle later,              synchronizer of ERR_DEPTH's depth. The    ``+test=reset_core``: STATUS
     but the synchronized ERR_DEPTH lags by              field is written two core cycles before   read in every ``reg_clk`` cycle
     up to three ``reg_clk`` edges, so a read            the error rises and cleared two after it  across a refusal, an error
     returns ERR_DEPTH 1 with DEPTH_TILE 0. A            falls, in a core reset too                clear and a core reset at
     core reset that clears both at its first            (specification, section 4.1).             several phases, and the RTL
     edge leaves no gap at all.                                                                    assertion
                                                                                                   ``log_still_as_error_falls``.
                                                                                                   Sign-off's crossing check on
                                                                                                   the ECO.

E3   STATUS bits 11:8 of the read register     medium    The replaced cells are removed and        The ECO's whole sign-off run:
     take D from AO332 cells whose three                 listed under the frozen table's           frozen check, and the figures
     terms are all in use. The new term                  ``except`` with their reason, and         cells_added, cells_removed
     leaves them driving nothing. Sweeping               counted in the ECO's cells-removed        and nets_rerouted against the
     them removes start cells, which the                 goal.                                     ECO's goals.
     frozen placement check fails, and
     keeping them leaves dead cells.
===  ========================================  ========  ========================================  ==============================

The specification's text of the change was then reviewed again, with the
requirements, by a reviewer who had no part in it and who worked the
coincident cases cycle by cycle on both clocks. The four faults below were
shown and fixed. The refusal against the clear, both resets alone and
together in mid-transfer at their minimum lengths, the visibility of
ERR_DEPTH at the longest allowed delays, power-up from X and scan mode were
found sound.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
F1   The ECO copied every cone back to         high      A cone stops at a net that the released   The ECO's whole sign-off run:
     register outputs, so the log's cones                layout already computes from the same     cells_added, cells_removed
     took the depth guard's comparison of                registers and ports with the same cells   and nets_rerouted against the
     all 16 counts with them: 181 gates and              (specification of release 1.1, section    goals, and equivalence of the
     about 450 nets against goals of 150                 9.3). The copy is then 59 gates.          ECO netlist with its
     cells and 250 nets.                                                                           synthesis.

F2   The interface said that an error clear    medium    The text now names the clear cycle, the   ``+test=status``: refusals
     acts in the copy cycle, but the core                cycle after the copy cycle, in which a    swept around an ERR_DEPTH
     clears in the next cycle. A refusal in              refusal keeps ERR_DEPTH set (interface,   clear, each offset's outcome
     the copy cycle is cleared, and one in               section 8.3). The RTL was right and is    checked.
     the cycle after keeps ERR_DEPTH set,                unchanged.
     the reverse of what the text gave.

F3   DEPTH_MULTI crossed without the hold of   low       The published DEPTH_MULTI falls two       RTL assertions
     the tile. With the longest allowed                  cycles after the published error, like    ``log_still_after_error_falls``
     delay on ERR_DEPTH and a short one on               the tile, and has no reset                and
     DEPTH_MULTI, a read after a clear or a              (specification, section 4.1).             ``log_still_as_error_falls``
     core reset returned ERR_DEPTH 1 with                                                          in every run of the top's
     DEPTH_MULTI 0.                                                                                bench. Zero-delay reads cannot
                                                                                                   show this fault.

F4   The text said that DEPTH_TILE never       low       The text states the rule by clears:       ``+test=status``: an ACC
     changes while ERR_DEPTH reads 1. An ACC             DEPTH_TILE changes only after an error    refused just after the clear
     refused just after a clear sets                     clear, and reads before the transfer      cycle; reads show the old or
     ERR_DEPTH again within 3.6 ns, so reads             closes may show the old or the new log    the new log, each with
     go from tile 7 to tile 8 with ERR_DEPTH             (interface, section 6.5).                 ERR_DEPTH 1.
     1 in both.
===  ========================================  ========  ========================================  ==============================

4. Review of the 1.25 GHz grade
===============================

The grade's budgets (Sabal-MXU specification, section 10) were reviewed by a
reviewer who had no part in them and who had the requirements, the plan and
the released design's documents and run records. Four faults were shown. A
fifth was found when the benches were run at an 800 ps period before being
locked. Each is listed below with its cover. G1 to G3 were covered by the
runs of release 2.0, which changed the RTL for speed.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
G1   The tile's 1,418.5 um² of synthesized     high      The synthesized tile area of 1,418.5 um²  Run r21 measured release 1.2's
     cells fill its 49.41 um core to 58.1%,              is a budget, checked at synthesis before  tile at 800 ps (1,441.9 um²).
     and the 51.57 um die is 0.5 um² under               layout (specification, section 10.3). No  Run r23: the retimed tile
     its 2,660 um² goal. Passing T's byte                cut is wider than today's (two rows       synthesizes to 1,403.4 um²,
     products on in carry-save form widens               across T's 64 bits is 128 flops, under    S1 holds 127 flops. Run r24:
     the S1 cut from 160 to 320 flops, about             160), and faster adders are paid for      die_area 2,659.5 um² in both
     +58 um² (60.5%), and about +146 um²                 inside the budget.                        tile configurations.
     (64.1%) with m and U. Keeping 58% would
     need a die of about 2,770 um², which
     fails the tile's outline goal at both
     grades and moves the tile grid.

G2   ``cmd_valid`` to the P0 operand enables   high      The P0 operand flops load in every cycle  Run r21: the placement at 800
     has +36.8 ps at 889 ps (release 1.1).               or on the registered ``cmd_ready``        ps of release 1.2's RTL and
     The command keeps 400 ps outside, so it             alone, qualified in P1 by the registered  the list of paths by interface
     falls to about −52 ps at 800 ps. The                valid. The Barrett lane is rebalanced     and stage. Runs r23 and r24:
     worst Barrett path (+37.4 ps) falls to              inside R1 to R3, where R2 holds only a    the new RTL's stage table and
     about −52 ps too, and the locked bench              carry-save tree (specification, section   the top's setup at SS in
     keeps R1 to R4 where they are.                      10.2). Every top and flat path under +89  ``sabal_mxu_1250``.
                                                         ps at 889 ps is listed with its 800 ps
                                                         figure before the RTL changes.

G3   The plan's 623 ps stage budget takes OCV  medium    Each path needs 89 ps less its slack at   Run r21: the stage table at
     off a path delay that already carries               889 ps: 66 to 72 ps for S1, S4 and S7,    800 ps from the placed tile.
     the derate: S7's 743 ps met 889 ps with             50 to 64 ps for S3, S6 and S9, and 16 ps  Runs r23 and r24: the placed
     +17.6 ps, yet the formula says that it              for S10 (specification, section 10.2).    and routed retimed tile.
     fails by 31 ps. Designing to 623 ps
     spends area that G1 shows is not there.

G4   Sign-off's record check holds the main    low       The rows of both grades are written from  Run r19 wrote the 1.125 GHz
     figures within 2% of runs/signoff.csv. A            the new layout's runs with ``--record``.  rows from release 1.2's
     layout closed at 800 ps has at least +89                                                      layout. Run r24: whole
     ps at 889 ps, so the first runs of the                                                        sign-off runs of all four
     1.125 GHz configurations fail against                                                         configurations with
     release 1.1's rows.                                                                           ``--record``.

G5   At 800 ps, 5 ns / 0.8 ns = 6.25, so       high      Before the lock, the benches reach every  Run r20: every run of both
     ``reg_clk`` edges fall at only four                 phase that they sweep at any ratio of     benches passes at 889 ps and
     phases of ``clk``. The top bench's                  the periods, as a drifting asynchronous   at 800 ps, with the sweep's
     ``status`` run then fails after the                 clock would, with no check weakened       order strings at its three
     depth-log clear sweep at phase 0.15 (no             (specification, section 8).               phases.
     ``reg_clk`` edge at phase 0.50 of
     ``clk``). A bench locked in that state
     could never pass at the grade.
===  ========================================  ========  ========================================  ==============================

The reviewer found sound the one layout passing at 1.125 GHz (the operand
inside budget of 311 ps against 280 ps, the command's 489 ps against 400 ps,
the crossing bound of 889 ps against 800 ps, and hold independent of the
period), the depth-log crossing with an 800 ps bound, the P1-to-S0 broadcast
(about 490 ps of 800), the operand and result ports (at least +5.8 ps left),
the top's drop (about 2.07% against 2.5%) and the SLVT share.

5. Review of the grade's RTL
============================

The RTL of release 2.0 changes how the tile's multiplies and the top's
Barrett lanes are built, though not the pipeline. It was reviewed by a
reviewer who had no part in it, with the requirements, the plan and the two
commits of the change. No functional, latency or reset fault was shown. Two
findings of low severity are listed below.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
V1   Sign-off's mutants left bit 8 of R1's     low       No RTL change. Two entries on which that  The top's directed case
     first compressor row in lane 3 stuck at             bit decides the result (x of              (appended vectors). The blind
     0 alive. The estimate moves by 2^8, and             0x0a42007f978 with q of 0x4dceb979, and   spot of the other bits and
     the correction absorbs it unless qhat               x of 0x5bd40188237 with q of              lanes stays, and is listed in
     overshoots with x mod q close to q,                 0x720347f1) are appended to the top's     the README's open points.
     about once in ten million entries.                  directed case by the vector generator.

D1   The integration notes still gave chains   low       The lengths are restated from the new     Run r24, the top's chain list.
     of 4,142 and 4,143 flops; the new RTL               chain list (integration notes, sections
     gives 3,870 and 3,871.                              6 and 9).
===  ========================================  ========  ========================================  ==============================

The reviewer found sound the Booth rows at 32, 64 and 65 bits (58.7 million
vectors, negative zero digits, the last digit and the sign constant among
them), the split adds, the whole multiply against the model's formula with
constants changing every cycle (5 million cycles, latency unchanged), R1
exhaustively over all 2^31 pairs of ``x[43:29]`` and MU, R2 over every qhat
with 4,096 values of q, R3 by a satisfiability proof against two sequential
33-bit subtractions for every input, the readout against release 1.2's over
2 million cycles of READs, LOADs and resets, the modulus drain, P0 loading
in every cycle with ``cmd_ready`` still gated in reset, and the cut widths.
R2 and the Booth trees have no formal proof; the R2 proof timed out at 500 s.

6. Review of idle and part-load power
=====================================

The clock gating of release 2.1 (specification, section 11) was reviewed
before its RTL by a reviewer with the requirements, the plan and the
released design's documents, RTL and run records. Four faults were shown,
and a fifth was found while the first was checked. The table gives each
with its fix and what covers it.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
P1   R0 (``u_readout.selected``, 176 flops)    high      R0 stays ungated. Its inputs stand still  Flat timing at SS and FF at
     captures all 704 readout pairs, already             between READs because the tiles' output   both periods, every readout
     from -2.5 to +12.8 ps at FF with R0                 registers are gated. The readout balance  pair (run r31).
     late. A gate and its buffer add about               is checked again.
     30 ps at FF and 85 ps at SS to R0's
     clock, so the worst pair moves to about
     +43 ps against 15 ps.

P2   The ICGx2 is the only gate cell allowed.  medium    Each gate drives a buffer or a small      Sign-off's clock slew check at
     Its output slew is 45.6 ps at 11.5 fF               subtree built by the tree builder, and    both levels; the stage tables
     and 88.4 ps at 23 fF (TT), so a bank of             every budget carries the lead.            after the clock tree (run
     32 flops exceeds 60 ps before any wire.                                                       r27).

P3   The P0 gate enable is judged at           medium    The path needs 125 ps of placed slack     Run r27: with P0 gated, sign-
     placement, where ideal clocks hide the              and is kept only with 40 ps after the     off's port skew reached 86 ps
     lead: a path placed at +40 ps ends near             tree, with P0's gates tapped one lead     (268 of 415 port registers
     -45 ps after the tree. 270 gated P0                 earlier.                                  over 40 ps). An early tap and
     flops 85 ps behind the ungated port                                                           padding of each bank held
     registers stand about 56 ps from their                                                        them within 25 ps, but the
     mean against 30 ps.                                                                           routed hold repair then
                                                                                                   missed setup on the operand
                                                                                                   inputs by 38.8 ps. P0 loads
                                                                                                   in every cycle, as in release
                                                                                                   2.0.

P4   Sign-off's power plays the whole          medium    Each ratio averages its figures over the  The power check's tables for
     workload, about 13% of it reset,                    window from the first to the last         release 2.0 (run r26) and
     register writes and the APPLY, so a                 accepted command. The estimate is         for the gated layout (run
     full-rate reference is diluted. With an             restated at 11 to 12 mW. The modulus      r27), each with its window.
     idle floor of 13.5% of busy power,                  copies and R4 were to move behind gates;
     quarter load reads 40.2% and fails. The             they stay on enables (run r27).
     plan counted 2,400 clocked flops at
     idle; the RTL keeps about 3,760.

P5   Consecutive stages behind different       medium    The stage tables after the clock tree     Stage tables of the tile and
     gates lose the common clock path below              give each stage with the gates in, and    top after the clock tree and
     the gates: 5% OCV on two leads of 85 ps             the cost is bought back inside the        after routing at 800 ps;
     costs about 8 ps at SS on every S1 to S9            tile's area budget and the SLVT cap.      sign-off setup at SS in both
     and R1 to R3 path, against the tile's                                                         800 ps configurations (runs
     routed +21.7 ps at 800 ps.                                                                    r27, r32).
===  ========================================  ========  ========================================  ==============================

The reviewer found sound that each enable is exactly one stage ahead of its
bank, that no stale value in a gated bank reaches an entry or an output,
that refused commands and offers held with ``cmd_ready`` low load P0 or P1
to no effect, that every enable comes from a reset flop or the port, that
scan shift opens every gate, the tile's area within 1,418.5 um² and the
full-rate cap. The last did not hold at first: sign-off counts each tile at
its own full-rate run, in which every gate is open in every cycle, and the
gated layouts of run r27 drew 111.1 and 123.3 mW against caps of 109.4 and
121.5 mW. Run r28 brought them within the caps by the flow alone (hold
repaired once on the routed top, a setup repair that changes only failing
cells, scan chains walked by clock bank, smaller delay cells, and a 10 ps
hold margin on the tile's own paths). The readout pairs of row P1 stayed over
15 ps at FF in flat timing (up to +20.6 ps) until the register tree and
P1's gates took the tiles' share of wire in their clock paths and each
crossing register was aimed at its own tile ports (run r30); every pair
is within the budget from run r31.

7. Review of the revision register and spare cells
==================================================

The revision register and spare cells of release 2.2 (specification,
section 12) were reviewed before their RTL and scripts by a reviewer with
the requirements, the plan and the released design's documents, RTL, flow,
checks and run records. Five faults were shown. The table gives each with
its fix and what covers it.

===  ========================================  ========  ========================================  ==============================
Id   Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ==============================
S1   The floorplan check fails every placed    high      Core-domain spares are LVT scan flops     Both floorplan checks on the
     flop outside the synchronizers that is              with D tied, on the register tree,        placed and final DEFs; scan
     not a scan flop on a chain. Plain spare             created after global placement and        shift through every chain at
     flops at either level fail CI's and                 before the chains are stitched, so that   the new lengths (runs r34,
     ``make signoff``'s floorplan checks, and            they are stitched by place with the       r35).
     one used later as a register leaves full            rest. Spare synchronizer flops are plain
     scan.                                               flops on ``reg_clk`` named under the
                                                         synchronizer rule.

S2   Release 1.1 added 24 registers, 14 scan   high      The top holds at least 45 core-domain     The top floorplan check's
     flops and 10 ``reg_clk`` synchronizer               scan flops, 30 ``reg_clk`` flops and      count of spares by kind and
     flops. Three such changes need 42 and               200 gates, its flops weighted towards     region (run r34).
     30, against the 40 flops first planned,             the register port and the ingress, the
     and a 25 um spread gives groups of under            ``reg_clk`` spares in the south strip.
     two flops.

S3   Nothing kept the revision tie pairs.      medium    ``dont_touch`` on both cells of each      The floorplan check of the
     The unused cell drives nothing and is               pair and on their output nets, in         twelve pairs, seen to fail on
     removed by the floorplan's dead-logic               synthesis and from the floorplan stage    a DEF with a pair missing; one
     removal, the used one is replaced by its            on, ahead of both steps.                  strap moved by a metal-only
     tie-fanout repair, and synthesis can                                                          edit on a copy of the routed
     fold the constant into the read mux.                                                          top (run r36).

S4   CONFIG was to carry the fields in bits    medium    The fields go into REVISION at address    The top bench's after-reset
     31:5. A driver that compares the whole              7, which reads 0 in every earlier         sweep: address 7 bit for bit,
     word reads 0x0000_2210 and refuses its              release. CONFIG stays exactly ENTRIES.    8 to 15 reading 0, CONFIG
     own commands to tiles 16 and up.                                                              unchanged.

S5   The readout sits in the middle of the     low       The readout's groups lie in the west      The top floorplan check's
     west strip, about 100 um north of the               strip, on its east side away from the     distance from every top
     south strip, so groups placed there                 pin band.                                 register to its nearest group
     would leave R0 to R4 without spares                                                           (run r34).
     within 25 um.
===  ========================================  ========  ========================================  ==============================

The reviewer found sound the tile's spares against its synthesized area
budget, which applies to synthesis, the top's spares in its die, their
leakage and clock power within the 1% cap, the SLVT share, a tie pair
changing a bit through V1 and M2 only, the register's read path at 5 ns,
both LEFs staying byte-identical, and that the top's overflow could be
removed with its pins fixed.
