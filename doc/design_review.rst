..
   ===========================================================================
   design_review.rst: faults found in the plan and their cover
   ===========================================================================

=======================================
Egress Cell Reassembly Engine: Review
=======================================

1. Plan review
==============

The plan was read by people who had no part in it, given only the
requirements and the plan, with the task of breaking it by working concrete
cases. Each finding below comes with its failing case. The plan was changed for
every finding except R12. The test or run named in the last column is the one
that shows the fault is gone; bench runs are named by their ``+test`` value in
the testbench.

The findings are listed in the table below.

=====  ========  ========================================================  ==========================================================  ==========================================
Id     Severity  Failing case                                              Fix or reason for none                                       Test or run
=====  ========  ========================================================  ==========================================================  ==========================================
R1     critical  Beat 2 of a cell fails parity after beat 0 has already    Read the context state at beat 0, commit it at the edge      Bench ``parity``: each beat of start,
                 advanced the sequence and write pointer; the next cell    that registers beat 2 and only if all three beats passed     middle and end cells; model
                 is written 88 bytes too far on and no drop is seen                                                                     ``write_pipeline``
R2     critical  One slice at one cell every three cycles with one line    Two line buffers (three after case S2 below)                 Bench ``single``
                 buffer reads at 228 bits a cycle and is throttled
R3     critical  ``out_ready`` registered twice lets three beats land      ``out_ready`` is a top register computed a cycle ahead       Bench ``backpressure``, ``workload``
                 after ready falls, with room for one                      from a two-word buffer, used as the slice output enable
R4     critical  150 mW in 160 x 40 um under four bumps a rail drops       Pad-wide sources, dense M8/M9 over the south band and        Bare-grid drop run, then the top's
                 about 10% at the macro                                    the macro, vias at every M7 stripe, 1.5% / 0.5% split        sign-off ``ir``
R5     major     Booking a slot by identity fails when two slots free      The fabric counts free flags less starts sent within L       Model ``slot_credit``; bench
                 a few cycles apart; a correct start is dropped            (L = 9 cycles, Interface section 6)                           ``flowcontrol``
R6     major     A one-cycle reset pulse resets the bands and the slices   Three reset stages to every block; one sampled low cycle     Bench ``reset``
                 on different edges; a mid-packet beat leaves without sop  resets every register on one edge
R7     major     A bit error sets the config flag and writes an enable     Apply a configuration cell only when all three beats pass;   Bench ``parity``, ``config``
                 mask of zero from payload                                 a bad header beat goes to the slice as data
R8     major     A packet's last word passes the FIFO without eop or       64 by 14 flop array for the control fields on the FIFO's     Bench ``backpressure`` (FIFO filled)
                 byte count                                                pointers
R9     major     M6 and M8 are both horizontal, so the slices' straps      M7 vertical straps at the top over each slice, at the        Top sign-off ``grid`` and ``ir``
                 never meet the top's                                      deck's cut pitch
R10    major     The plan's slice outline gives 47 to 50% utilization      Outline sized from the first synthesis; the project's own    Floorplan check at placement
                                                                           utilization definition; outer-stack logic in the channels
R11    major     The kit's bank model ORs writes into old data, so a       The project's own models of both memories, named as the      Bench ``sizes`` (slot reuse), every run
                 reused slot reads back two packets merged                 macros' models
R12    minor     The requirements speak of 264-bit buses; each stream      None needed: the framing bits are counted apart              Interface section 2.2
                 is 266 pins with ``valid`` and ``sop``
=====  ========  ========================================================  ==========================================================  ==========================================

2. Second review
================

A second reading of the plan found the four cases below. Each held for the
plan as written.

=====  ========  ========================================================  ==========================================================  ==========================================
Id     Severity  Failing case                                              Fix                                                          Test or run
=====  ========  ========================================================  ==========================================================  ==========================================
S1     major     The macro's Liberty used 578 ps as the earliest output    The Liberty gives each output a second arc at 0 ps; hold    Views check; sign-off hold at FF on the
                 change too, so hold at stage 1 showed 500 ps of slack     is timed from 0 ps at every corner, setup from 578 ps       stage-1 registers
                 that silicon would not have
S2     major     Packets of 264 bytes (lines of 4, 4 and 1 beats) take     Three line buffers in rotation; a read is requested only     Bench ``single`` (264-byte packets)
                 11 cycles each with two line buffers, so one slice is     into an empty buffer
                 held below one cell every three cycles
S3     major     A start cell that shows a gap had no defined outcome,     Every good cell sets the expected sequence to its own plus   Bench ``sequence``; reference model
                 and after a reset the expected sequence could lock a      one; a gap drops only the open packet; a start opens its     cases
                 context out                                               packet normally (Interface section 4.2)
S4     major     Disabling a context left its open packet in place, so a   Clearing an enable bit drops the open packet and frees its   Bench ``config``; model ``slot_credit``
                 middle cell after re-enabling could join two packets      slot; after re-enabling, cells are dropped until a start
=====  ========  ========================================================  ==========================================================  ==========================================

3. Review of the changes after the first full pass
==================================================

The changes that followed the first full pass were read again in the same
way. They cover the top's clock distribution, the split of the static drop
between the two levels and the scan chain stage registers, which are the 24
flip-flops of ``rsm_scan_stage`` (instance ``u_scan_stage`` in ``rsm_top``).
The four cases below held for the changed plan as written, and each fix is
now part of it.

=====  ========  ========================================================  ==========================================================  ==========================================
Id     Severity  Failing case                                              Fix or reason for none                                      Test or run
=====  ========  ========================================================  ==========================================================  ==========================================
A1     critical  With all taps arriving together, a slice register clocks  The slices get a spine of their own from point C, and a     ``make check-skew`` at SS and FF, with the
                 at its tap plus the slice's insertion delay, so every     delay line ahead of the top spines makes the top taps lag   macro's ``clk`` and the lane clocks; the
                 top tree must be padded to a slice's depth, and the       by the slice's insertion delay less a local tree's depth.   ``fc_slot_free`` paths at SS in the top's
                 receive macro's ``clk`` and the lane clocks on bare taps  The macro's ``clk`` and the lane clocks hang on leaf-level  sign-off ``slack``
                 lead their registers by that delay: about 200 ps of skew  buffers of the stage 1 and FIFO control trees (Physical
                 at the macro, and ``fc_slot_free`` is left about 84 ps    Top, section 10.1)
                 to reach it
A2     major     Under a split of 1.5% and 0.5% the routed slice fails     The split stays, since a slice cannot add layers or change  Sign-off ``ir`` of both levels;
                 VDD with 0.59% (run s04), and the top's worst point       its feed. The slice's core M5 straps go to 2.7 um (0.22%    ``make check-ir-sum``
                 (2.32%) lies at the FIFO lanes, where no slice drop adds  estimated, run r16), the lanes' supply connection is read
                                                                           first, and a script adds both levels' drops per rail
A3     major     ``scan_en`` reaches every SE and clock-gate TE pin of     Held low by case analysis in func only, since it changes    Shift mode of both levels' sign-off
                 the four slices, up to 540 um from the west pins, with    only in shift mode. In shift it is timed as data at 10 ns   ``slack`` at SS and FF
                 417.5 ps left after the 50% budget and the uncertainty,   from its pin to every SE and TE pin (both levels' SDC,
                 farther than the chain ends that needed stage registers   section Scan enable by mode)
A4     minor     In RTL a slice leaves ``scan_in`` unread and ties         A project testbench checks that each slice's ``scan_in``    ``make check-scan-stages``, which fails
                 ``scan_out`` low, so a mutant of a stage register         follows its top pin one cycle later and each top            on five mutants of the stages and of
                 changes no port                                           ``scan_out`` follows its slice one cycle later. It reaches  their connections
                                                                           inside the top, which the sign-off bench may not do. The
                                                                           scan flush covers the stages at gate level
=====  ========  ========================================================  ==========================================================  ==========================================
