..
   ===========================================================================
   slice.rst: reassembly slice pipeline
   ===========================================================================

====================================
Egress Cell Reassembly Engine: Slice
====================================

1. Design
=========

``rsm_slice`` reassembles the cells of one stream into packets and sends them
as 256-bit beats. It takes one cell every three cycles with no ready towards
the stream, so the write path never stalls. Every port is registered inside
the slice, except ``out_ready``, which enables the output register and with it
the step of the read-out. The ports and the cell format are those of the
Interface, sections 2.3 and 3.

The slice is built from the units below, in data-flow order.

====================  ==========================================================
Module                Function
====================  ==========================================================
``rsm_slice_in``      Input register, parity, framing, two beat delays, ENABLE
``rsm_context``       Context table, acceptance, sequence check, commit
``rsm_slot_status``   Slot occupancy and the ``st_slot_free`` register
``rsm_rotate``        Byte rotation of the payload to the write offset
``rsm_merge``         Held words, merge, steering of words to banks
``rsm_bank``          Bank request registers and the eight banks
``rsm_readout``       Completion queue, read scheduler, line buffers, output
``rsm_sram_bank``     Wrapper of ``fakeram_256x128``
``rsm_clock_gate``    Wrapper of ``ICGx1_ASAP7_75t_R``
====================  ==========================================================

2. Pipeline
===========

Edges are numbered as in the Interface, section 6, so the header beat of a
cell is in the input register at edge 3 and its tail beat at edge 5. The table
below gives the registers loaded at each edge for the last cell of a packet,
with nothing queued for read-out and ``out_ready`` high.

====  =====================================================  ==========================
Edge  Registers loaded                                       Unit
====  =====================================================  ==========================
3     Input register holds the header beat                   ``rsm_slice_in``
4     Header fields and the context's table entry            ``rsm_context``
5     Acceptance decision, new pointer, offset, word counts  ``rsm_context``
6     Context table, slot occupancy, ``st_slot_free``,       ``rsm_context``,
      write descriptor, rotated window, held word read       ``rsm_rotate``, ``rsm_merge``
7     Bank requests, held word, completion queue entry       ``rsm_bank``, ``rsm_merge``
8     Banks write, read request of line 0                    ``rsm_bank``, ``rsm_readout``
9     Banks read line 0                                      ``rsm_bank``
10    Line buffer                                            ``rsm_readout``
11    Output register holds beat 0                           ``rsm_readout``
====  =====================================================  ==========================

The latency from the edge at which the input register holds the tail beat of
the last cell to the edge at which the output register holds beat 0 of the
packet is therefore 6 cycles.

Each register-to-register path is held to about 17 levels of two-input
logic. The deepest are the parity of the tail beat into the commit and the
slot flags, and the completion queue read into the read scheduler. The
decision stage keeps the live cell one-hot by context, so the tail-beat
parity meets one gate before the table enables. The over-length check does
not wait for the 12-bit pointer sum. The read stage registers the limit 2,048
less the cell length, and the decision stage compares the pointer against it
while the sum is formed. The widest selects are the rotate offset,
which drives 824 multiplexers in each of four stages, and the buffer and beat
selection in front of the output register, which reduces 3,072 bits to 256.

3. Acceptance and commit
========================

The read stage accepts a header beat only when it passes parity, its length is
1 to 88, its context is below ``CONTEXTS`` and the context is enabled. It
reads the context's entry, which holds the expected sequence, the open flag,
the open slot and the write pointer in bytes (0 to 2,048). The decision stage
applies steps 2 to 7 of the Interface, section 4.2, except the slot choice.
The commit stage checks the framing and the parity of the body and tail
beats, picks the lower free slot of the context, and loads the table, the slot
occupancy and the write descriptor in the same edge.

A slot that the same cell's drop releases counts as free for its start, and a
take wins over a release of one slot in one cycle. A start with no free slot
opens no packet, so the rest of that packet is dropped by step 5.

4. Write path
=============

The rotate stage shifts the 88 payload bytes by the write pointer's offset in
its word (0 to 15 bytes) into a window of 103 bytes, which is 15 plus 88. A
window therefore covers at most 7 words. The merge stage fills the window
bytes below the offset from the context's held word and steers window word
``k`` to bank ``(w + k) mod 8``, where ``w`` is the pointer's word. Banks
below bank ``w mod 8`` take the next row, so one write cycle covers words
``w`` to ``w + 6`` without conflict. The commit stage decodes this steering
into a one-hot select of the window word for each bank, so the merge stage is
an AND-OR of at most 7 words and no 3-bit select fans out to 1,024 bits.

The full words are written at once. The word that holds the end of the cell is
kept as the context's held word and written only at the end of the packet,
together with the full words of that cell. The written rows are
``16s + line`` for slot ``s``.

The registers of the write path are listed in the table below.

================  =========  ===================================================
Register          Bits       Load
================  =========  ===================================================
Beat delays       448        Every cycle
Window            824        Cell that passed its body beat
Held words        8 x 128    Write of that context
Held word read    128        Every cycle
Bank requests     8 x 138    Every cycle, data only for a written bank
================  =========  ===================================================

5. Read-out
===========

A completed packet enters the completion queue with its slot and its length
less one, at the edge that registers its last bank write. The queue has one
entry per slot, so it cannot overflow. The scheduler reads the lines of the
head packet in order, one 128-byte line in one cycle over all eight banks,
into three 1,024-bit line buffers used in rotation. It asks for a read only
when the next buffer is empty and the bank requests of that cycle carry no
write. The drain sends the beats of one buffer after the other, and clears
the buffer with its last beat.

After a buffer's last beat leaves at edge ``e``, its next line can be
requested at ``e + 1``, read at ``e + 2`` and captured at ``e + 3``, so its
first beat leaves at ``e + 4`` at the earliest, one edge later when a write
takes the banks. The lines held in the other buffers must cover these 3 or 4
cycles. With two buffers a single line must do so, and a line of one beat
cannot. A stream of 264-byte packets in 88-byte cells has lines of 4, 4 and
1 beats: two buffers take 11 cycles for the 9 beats of each packet while a
packet arrives every 9 cycles. With three buffers two lines lie between,
which hold at least 5 beats in that stream, and the output sends one beat in
every cycle.

The final beat of a packet is masked to ``out_bytes``, because the banks hold
old data past the end of a packet. A slot is released one edge after the
banks read its last line, and shows as free in ``st_slot_free`` at the same
edge.

6. Slot flags
=============

The occupancy register and ``st_slot_free`` load the same next state. Bit
``s`` is high when slot ``s`` is free, its context is enabled and its context
is below ``CONTEXTS``. A start whose tail beat is in the input register at
edge 5 clears its slot's flag at edge 6, as the flow-control loop of 9 cycles
in the Interface, section 6, requires.

7. Hazards
==========

The table below lists each place where two requests meet inside the slice,
and how it is handled.

==========================================  ======================================================
Case                                        Handling
==========================================  ======================================================
Tail beat fails parity after the read       The commit needs all three beats, so nothing changes
Two cells of one context back to back       The second reads the entry that the first loads at edge 6
Held word read and written                  Read one stage ahead of the merge, at least two cycles
                                            after the previous cell of the context wrote it
Write and read in one bank cycle            The write wins, and the read waits for a free cycle
Read of a slot before its last write        The first read reaches the banks one edge after it
Slot reused while its lines are read        Released only after its last line is read
Line buffer refilled before it is drained   A read is asked for only into an empty buffer
ENABLE bit cleared with a packet open       The packet is dropped and its slot released one edge
                                            after the register changes, which must not be at
                                            either of the two edges after the input register
                                            takes a header beat (Interface, section 2.3)
==========================================  ======================================================

8. Reset, clock gates and scan
==============================

``rst_n`` is registered once in the slice, the third stage of the reset
tree. That register is the synchronous reset of every control register:
framing, stage valids, the context table, queue pointers, buffer states,
``out_valid``, slot occupancy, and ``st_slot_free``, which is low while the
reset acts. ENABLE resets to 0xFF. Data registers and the banks are not
reset.

The registers that load rarely are clocked through ``rsm_clock_gate``: the
window, the held words, the bank write data, the line buffers and the output
data. ``scan_en`` drives the test enable of every gate and nothing else.
``scan_out`` is low until scan insertion.

9. Notes on the specification
=============================

The Interface, section 6, places the commit of the context state and slot at
edge 5, the edge that registers the tail beat. The parity of the tail beat is
known only after that edge, so the slice loads its table at edge 6 and loads
``st_slot_free`` from the same next state. The flag still falls at edge 6 and
the next cell of the context still reads the committed state, so the ports
show the timing of section 6.

``out_ready`` also steps the read-out, because a beat leaves the buffer
exactly when the output register loads it.

The slice does not examine the configuration bit of a header. A
configuration cell reaches the slice only when its header beat fails parity
(Interface, section 5), and such a cell is discarded.
