..
   ===========================================================================
   models.rst: protocol models and the reference model
   ===========================================================================

============================================================
Egress Cell Reassembly Engine: Protocol and Reference Models
============================================================

1. Overview
===========

The slot protocol of a slice and its write pipeline are checked by two
explicit-state models in Murphi, run with Rumur 2025.02.02 (Debian package
``rumur``). ``model/slot_credit.m`` holds the messages between the fabric, the
status loop, the context table and the read-out. ``model/write_pipeline.m``
holds the write pipeline of one slice edge by edge, with its tables and buffer.
A third model, ``model/rsm_ref.py``, is a transaction-level reference of the
Interface specification in plain Python 3. It is checked against directed
cases in ``tests/cases``.

``make -C model model`` builds every verifier with ``-O2 -mcx16`` and two
threads, and runs it with a limit of 300 s. A correct model passes only when
its verifier exits with no error. A deliberately broken variant passes only
when its verifier stops on the error it was built to show. A time-out, a
build failure or any other error fails the target. ``python3
tests/run_ref_cases.py`` runs the reference cases.

2. Slot and flow-control model
==============================

2.1 Contents
------------

The model advances one edge of ``core_clk`` per rule. In each edge the fabric
launches beat 0 of a data cell, a configuration cell or nothing, and the
read-out holds, finishes its packet or starts another. The state is listed in
the table below.

=====================  ==========================================================
State                  Content
=====================  ==========================================================
Launch history         Cells launched in the last ``L`` edges; after their commit only starts are kept
Fabric                 Next sequence, packet in progress and lost cells in a row
Context table          Enable, open slot, expected sequence
Slots                  Free, open, complete or reading, and the order flag
Completion queue       Complete slots in completion order
Read-out               Idle, reading one slot, or reading a packet of another context
Status path            Flags in ``st_slot_free``, the top status register, ``fc_slot_free`` and the macro sample
=====================  ==========================================================

A cell launched at edge ``t`` commits at edge ``t + 5``, as in Interface,
section 6. The fabric sends a start for context ``c`` at edge ``t`` only while
the flags of ``c`` sampled by the macro at edge ``t - 1``, less its starts
launched at edges ``t - L`` to ``t - 1``, number at least one. Cells of one
stream are at least three edges apart. A fabric that breaks the rule once is
allowed, so that a start with no free slot is explored, and the property of
section 2.3 on such starts is then no longer required.

2.2 Size
--------

The model has one context with its two slots, sequence numbers modulo 4 and
packets of one or two cells. A cell may fail parity, but fewer than four cells
of the context are lost in a row. Two contexts in full did not finish in
300 s (more than 40 million states with the liveness checks removed), so the
other contexts appear only as packets that the read-out serves ahead of the
modelled context.

2.3 Checks
----------

The properties are listed in the table below. An event that the state of a
slot does not expect (a drop, completion, read or free of a slot in the wrong
state, or a full completion queue) is an assertion failure.

============================  ================================================================
Property                      Form
============================  ================================================================
Slot owned once               An open slot is the context's open slot, a complete slot is in the queue exactly once, a reading slot is the read-out's
No start dropped              A start of an enabled context finds a free slot while the fabric keeps the count rule
No packets joined             An end cell is appended only to the packet opened by the context's previous cell
Order                         A slot is read only when no older complete slot of its context waits
Slice can drain               From every state a state with every slot free is reachable
Context can open              From every state a state with a packet open is reachable
============================  ================================================================

The start property holds with parity errors, disables and starts that cut a
packet short, which is more than Interface, section 6 promises.

2.4 Left out
------------

The model holds no data and no byte counts, so over-length packets are not in
it. The cell format, contexts at or above ``CONTEXTS`` and cells cut short are
left out, since each is a discarded cell, which the model has. A configuration
cell that fails parity writes nothing and is left out for the same reason.
Reset is not modelled after the first state.

3. Write pipeline model
=======================

3.1 Pipeline
------------

The model advances one edge per rule, with the fabric sending one beat or
none. The stages are listed in the table below with the edge numbers of
Interface, section 6, where beat 0 is launched at edge 0.

======  ===================================================================
Edge    Stage
======  ===================================================================
3       Input register holds beat 0
4       Context entry read into the snapshot register, cell assembly holds beat 0
5       Input register holds beat 2, context state committed from the snapshot
6       Rotated cell
7       Merged words in the bank request registers, held partial word written, completion queued
8       Banks write, read request of line 0 registered
9       Banks read line 0, data checked
======  ===================================================================

A cell commits only when all three beats pass parity. The next cell of the
context reads the table one edge after the commit, with no bypass. The held
partial word is read and written in the merge stage only. A drop rewinds and
frees the slot at the commit. Writes win the bank request registers, and a read
takes a cycle with no write. A slot is freed when its last line is read.

3.2 Size
--------

A word holds 2 bytes, a line holds one word in each of 2 banks, and a slot
holds 2 lines (8 bytes). A cell carries 1 to 3 payload bytes, one in each beat,
and a packet of 9 bytes is over-length. The model has one context with two
slots and sequence numbers modulo 2. Each payload byte carries its position in
the packet, a packet tag and an end mark, so that the read-out can be compared
with the packet sent. Buffer bytes are undefined until written and again once
their slot is freed or dropped, so any read of stale data fails.

Read-out back-pressure and parity errors together gave about 5 million states
and a liveness run well past 300 s, so they are checked in two runs. The first
run has parity errors on any beat and a read-out that never stalls. The second
run (``READ_STALLS``) lets the read-out stall before any line and has no parity
errors.

3.3 Checks
----------

The properties are listed in the table below.

=============================  ================================================================
Property                       Form
=============================  ================================================================
Slot owned once                As in section 2.3, with complete slots also counted in the commit and rotate stages and the last read in flight
No bypass needed               The context entry is unchanged between its read and the commit
Write ownership                A bank write goes to an open or complete slot only
Data                           Every byte read is written, at its position, of the right packet, with the end mark on the last byte only
Order                          As in section 2.3
Partial word                   The merge stage never needs a held byte that is not there
Slice can drain                From every state a state with the pipeline empty and every slot free is reachable
=============================  ================================================================

3.4 Left out
------------

The line buffers, the output register and ``out_ready`` are replaced by the
stall choice before each read. Configuration cells, cells cut short and
header errors are left out, since the context table sees them as discarded
cells. Parity errors and read-out stalls are not combined in one run.

4. Results
==========

The runs of ``make -C model model`` are listed in the table below, each on two
threads. A failing run stops at a count that depends on thread timing, so the
range of two runs is given. Both runs found the same counterexamples. The whole
target takes about 3 minutes with compilation.

===============================  ===================  ======  ==================================
Run                              States               Time    Result
===============================  ===================  ======  ==================================
``slot_credit``                  926,668              56 s    No error
``write_pipeline``               55,529               2 s     No error
``write_pipeline_stalls``        1,282,265            83 s    No error
``slot_credit_short_loop``       190,094 to 294,061   4 s     Start dropped for want of a slot
``slot_credit_booking``          587,207 to 621,888   8 s     Start dropped for want of a slot
``write_pipeline_early_commit``  63                   0 s     Slot owned once
===============================  ===================  ======  ==================================

``slot_credit_short_loop`` sets ``L`` to 8. ``slot_credit_booking`` lets the
fabric book a slot by number, with ``L`` at 9. ``write_pipeline_early_commit``
commits the context state when beat 0 passes parity. Each checks that the
models see the fault they are meant to see. The checks were also seen to fail
on faults inserted in copies of the correct models: no gap check, a dropped slot
left held, a read-out that serves the newest slot, a write offset of zero,
reads that win over writes, and a completion queued at the commit.

5. Counterexamples
==================

Every counterexample is a bench test. Edges are counted from the launch of
the first beat 0, and the read-out of the slice is held (``out_ready`` low)
throughout unless stated. The slots are those of context ``c``.

5.1 Status loop one edge short
------------------------------

With ``L`` at 8 the fabric sends the cells in the table below and the last
start is dropped.

=====  ===============================  ===================================================
Edge   Cell of context ``c``            Outcome
=====  ===============================  ===================================================
0      Start, packet of two cells       Takes slot ``2c`` at edge 5
3      End                              Packet complete in slot ``2c``
6      Start and end                    Takes slot ``2c+1`` at edge 11
9      Start                            Both slots held at edge 14, the start is dropped
=====  ===============================  ===================================================

At edge 9 the macro sample of edge 8 still shows both slots free, and the start
of edge 0 has left the window of 8 edges. The bench test sends the first three
cells and checks that the macro samples the flag of slot ``2c`` high at edge 8
and low at edge 9, and that a fabric model counting with ``L`` of 9 sends no
start for ``c`` until a read-out frees a slot.

5.2 Booking a slot by number
----------------------------

With booking the fabric sends the cells in the table below and the last start
is dropped.

=====  ===============================  ===================================================
Edge   Cell of context ``c``            Outcome
=====  ===============================  ===================================================
0      Start, books slot ``2c+1``       Takes slot ``2c`` at edge 5
4      End                              Packet complete in slot ``2c``
7      Start and end, books ``2c``      Takes slot ``2c+1`` at edge 12
10     Start, books ``2c+1``            Both slots held at edge 15, the start is dropped
=====  ===============================  ===================================================

At edge 10 the booking of edge 0 has expired and slot ``2c+1`` still shows free.
The counting rule allows no start at edge 10 (one flag high, one start in the
window). The bench test runs the same cells with a counting fabric model and
random read-out stalls, and checks that no start is ever dropped for want of a
slot.

5.3 Commit on beat 0 alone
--------------------------

A one-cell packet (start and end) of context ``c`` whose beat 1 fails parity
marks slot ``2c`` complete without data or a completion entry, so the slot is
never read or freed. The bench test sends a one-cell packet with a parity
error on beat 1, and another with one on beat 2, and checks that the flag of
slot ``2c`` stays high in every macro sample and that the next one-cell packet
of ``c`` leaves whole.

6. Decisions
============

The models rest on the points below, each stated in the form the models
check.

6.1 Counting window
-------------------

For a start launched at edge ``t``, Interface, section 6 counts the flags that
the macro sampled at edge ``t - 1`` and the starts launched at edges ``t - 9``
to ``t - 1``, and the models use that window. With it ``L`` of 9 is exact. It
covers the commits at edges ``t - 4`` to ``t + 4`` that the sample cannot
show, and 8 fails (section 5.1).

6.2 Slot freed at a commit edge
-------------------------------

Row 6 of the table in Interface, section 9 counts a slot that the read-out
frees in the cycle of a start of its context as free from the next edge only,
so the start takes the other slot or is dropped. The models therefore take the
slot state as registered before the commit edge. A slot that the read-out
frees at that edge is not seen by the start, and it shows as free on the
status path from the next edge, which keeps the count rule safe.

6.3 Parity of beat 2 at the commit
----------------------------------

The table of Interface, section 6 commits the context state at edge 5, the edge
that registers beat 2, and ``L`` of 9 depends on it. The commit then needs the
parity of beat 2 before the input register, so the slice checks it on the path
from its ``in_`` ports. Committing one edge later keeps ``L`` of 9 only if the
``st_slot_free`` register is loaded from the same next state. The models
assume the first form.

6.4 Configuration between cells
-------------------------------

Interface, section 5 says that a configuration cell "takes effect between the
cells of its stream". The slot model applies the new mask, and the drop of the
open packet, at the edge at which the configuration cell would commit. The
next cell of the stream has its context entry read at edge ``X + 5`` at the
earliest, where ``X`` is the launch of the configuration cell's beat 2, so the
slice must write the drop into its context table by edge ``X + 4``. A later
write would fall between a read and a commit, and the commit would undo the
drop.

6.5 Sequence aliasing
---------------------

Sequence numbers are compared modulo 256 (Interface, section 4.2, step 2), so
a run of 256 lost cells of one context, or a multiple, is not seen. The models
assume fewer than ``SEQ_MOD`` lost cells of a context in a row.

6.6 Completion hand-off
-----------------------

Row 2 of the table in Interface, section 9 queues a packet for read-out at the
edge that registers its last bank write, and its first line reaches the banks
one edge after that write. The pipeline model hands the completion to the
queue at the edge at which the last words enter the bank request registers
(edge 7), so the first read request meets the bank write at edge 8 and reads
at edge 9. Reads never meet a write when the read-out is not stalled, because
the words of the next cell enter the bank request registers at edge 10 at the
earliest.

7. Reference model
==================

7.1 Function
------------

``model/rsm_ref.py`` follows Interface, sections 3, 4.2, 5 and 7.1. It frames
beats into cells, checks the parity of each lane, decodes the header and
configuration cells, applies steps 1 to 7 of section 4.2, and splits each
packet into egress words. Its input is a case file. For each slice it reports
the packets in the order they leave (context, slot, bytes and egress words),
the expected sequence of each context, the ENABLE register and the slots still
held. ``python3 model/rsm_ref.py CASE`` prints that report.

7.2 Case files
--------------

A case holds the stimulus lines in the table below, followed by its expected
results, which are typed from the specification and not from the model.

===============================  ==================================================
Line                             Meaning
===============================  ==================================================
``contexts N``                   ``CONTEXTS``, first line of a case
``stream K``                     Following cells go to stream ``K``
``cell ctx= seq= len= fill=``    Data cell, payload byte ``p`` is ``fill + p``
``start``, ``end``               Flags of a data cell
``bad=B,...``                    Beats of a cell that fail parity
``cut=N``                        Beats sent before the cell is cut short
``repeat=N``                     Copies of a data cell with rising sequence
``config addr= data=``           Configuration cell, other header fields optional
``idle``                         One cycle with ``valid`` low
``drain``                        Every complete packet leaves and frees its slot
``reset``                        Reset of the whole design
===============================  ==================================================

An expected packet is written as ``expect packet slice= ctx= slot= data=
[words=]``, where ``data`` lists byte runs (``V+N`` counts up from ``V``,
``V*N`` repeats ``V``, and a trailing ``xK`` repeats the run). The final state
is written as ``expect held``, ``expect sequence`` and ``expect enable``. The
packet list of every slice must match exactly, and every slice with a stream
must have its held slots stated. The cases cover each step of section 4.2,
length and context errors, a parity error on each beat of a start, a middle
and an end cell, gaps on a middle, an end and a start cell, sequence wrap and
reset, a packet of exactly 2,048 bytes and one of 2,049, configuration cells
with bad beats, cut short, at another address and on another stream, framing
of cut cells, and egress word boundaries.

``tests/run_ref_cases.py`` was seen to fail on cases with a wrong byte, a wrong
slot, a missing packet, a missing held line, an unknown line and a missing
file, and on twelve faults inserted in a copy of the model. One of them, a disable
that keeps the open packet, first passed, and the configuration case was
sharpened until it fails.

7.3 Read-out and reset
----------------------

The time at which a complete packet leaves depends on the pipeline, and the
slot that the next start takes depends on that time (section 4.3). The model
therefore frees the slots of complete packets only at a ``drain`` line and at
the end of a case. A bench reproduces a case by leaving the read-out time to
finish at each ``drain``. Under the count rule of section 6 no start is dropped
for want of a slot, and only the slot numbers depend on the read-out.

A ``reset`` discards complete packets that have not left, since every slot is
reset (section 8). The expected sequence after a reset is unknown and is
reported as ``-``, since it matters only while a packet is open. Disabling a
context leaves its expected sequence as it was.
