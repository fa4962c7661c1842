..
   ===========================================================================
   interface.rst: ports, registers and transfer rules of rsm_top
   ===========================================================================

=========================================
Egress Cell Reassembly Engine: Interface
=========================================

1. Overview
===========

``rsm_top`` takes four cell streams from the integrated receive macro
``serdes_rx`` (instance ``u_serdes_rx``), reassembles the cells of each stream
into packets in its own slice (``u_slice0`` to ``u_slice3``), and sends the
packets on one 512-bit valid/ready egress port. There is one clock,
``core_clk``, and one synchronous active-low reset, ``rst_n``. Every rule in
this document counts in cycles of ``core_clk``. An edge is a rising edge of
``core_clk``, and a signal is sampled at an edge when a register captures it
there.

The parameter ``CONTEXTS`` gives the number of contexts per slice (6 to 8).
Context numbers at or above ``CONTEXTS`` are treated as described in
section 4.4.

2. Ports
========

2.1 Top-level ports
-------------------

The ports of ``rsm_top`` are listed in the table below.

=================  =====  =====  =======================================================
Port               Dir    Width  Function
=================  =====  =====  =======================================================
``core_clk``       in     1      Core clock, 1.125 GHz
``rst_n``          in     1      Synchronous reset, active low
``scan_en``        in     1      Scan shift enable, also the clock gates' test enable
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
``eg_valid``       out    1      Egress word valid
``eg_ready``       in     1      Egress word accepted by the traffic manager
``eg_data``        out    512    Egress word, byte i in bits 8i+7 to 8i
``eg_bytes``       out    7      Valid bytes in the word, 1 to 64
``eg_sop``         out    1      First word of a packet
``eg_eop``         out    1      Last word of a packet
``eg_slice``       out    2      Slice (stream) of the packet
``eg_context``     out    3      Context of the packet
=================  =====  =====  =======================================================

2.2 Receive macro pins
----------------------

The receive macro is instantiated inside ``rsm_top``. Its pins are listed
below, with ``K`` standing for the stream number 0 to 3. A stream is 266 pins:
256 data bits and 8 parity bits, framed by ``valid`` and ``sop``. The
requirements speak of 264-bit buses; the two framing bits are counted apart.

====================  =====  =====  ====================================================
Pin                   Dir    Width  Function
====================  =====  =====  ====================================================
``clk``               in     1      Clock, from the core clock tree
``rxK_valid``         out    1      Beat valid on stream K
``rxK_sop``           out    1      Beat 0 of a cell
``rxK_data``          out    256    Beat data, byte i in bits 8i+7 to 8i
``rxK_par``           out    8      Even parity, one bit per 32-bit lane
``fc_slot_free``      in     64     Slot free flags, bit 16k+s for slot s of slice k
====================  =====  =====  ====================================================

The macro launches its outputs 578 ps after the rising edge at ``clk`` at the
latest, and samples ``fc_slot_free`` at the rising edge of ``clk``.

2.3 Slice ports
---------------

Each slice ``rsm_slice`` has the ports below. Every input and output is
registered inside the slice, except ``out_ready``, which is driven by a top
register and used in the slice only as the enable of its output register.

=================  =====  =====  =====  ==============================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ==============================================
``core_clk``       in     1      south  Clock
``rst_n``          in     1      south  Reset from the top's reset tree
``scan_en``        in     1      south  Scan shift enable
``scan_in``        in     3      south  Scan chain inputs
``scan_out``       out    3      south  Scan chain outputs
``in_valid``       in     1      south  Stream beat valid
``in_sop``         in     1      south  Beat 0 of a cell
``in_data``        in     256    south  Beat data
``in_par``         in     8      south  Beat parity
``cfg_enable``     in     8      south  Context enable mask
``st_slot_free``   out    16     south  Slot free flags
``out_valid``      out    1      north  Output beat valid
``out_ready``      in     1      north  Output register enable
``out_data``       out    256    north  Output beat, byte i in bits 8i+7 to 8i
``out_bytes``      out    6      north  Valid bytes in the beat, 1 to 32
``out_sop``        out    1      north  First beat of a packet
``out_eop``        out    1      north  Last beat of a packet
``out_context``    out    3      north  Context of the packet
=================  =====  =====  =====  ==============================================

``cfg_enable`` changes only between cells. The slice must not sample a new
value at either of the two edges after its input register takes a header
beat, and the top never drives one there.

3. Cells
========

3.1 Beats and framing
---------------------

A cell is three beats on consecutive cycles. Beat 0 has ``valid`` and ``sop``
high, beats 1 and 2 have ``valid`` high and ``sop`` low. A beat with ``sop``
high always starts a new cell. A cell that is cut short, by a cycle with
``valid`` low or by a new ``sop`` before its beat 2, is discarded whole and
leaves no trace. A beat with ``valid`` high and ``sop`` low that does not belong
to a cell is ignored.

Cells may follow each other with no idle cycle, so a stream can carry one cell
every three cycles.

3.2 Parity
----------

Bit ``par[k]`` covers data bits 32k+31 to 32k. The 33 bits together hold an
even number of ones, so ``par[k]`` is the exclusive OR of the 32 data bits.
Parity is checked on every beat of every cell.

3.3 Header
----------

The header is in bytes 0 to 7 of beat 0. Payload byte ``p`` of a cell is byte
``p + 8`` of beat 0 for ``p`` from 0 to 23, byte ``p - 24`` of beat 1 for
``p`` from 24 to 55, and byte ``p - 56`` of beat 2 for ``p`` from 56 to 87.

=========  ==========  =================================================================
Bits       Field       Function
=========  ==========  =================================================================
2:0        context     Context number
3          start       First cell of a packet
4          end         Last cell of a packet
5          config      Configuration cell (section 5)
7:6        reserved    Ignored
14:8       length      Payload bytes in the cell, 1 to 88
15         reserved    Ignored
23:16      sequence    Sequence number of the cell within its context, modulo 256
31:24      address     Register address of a configuration cell, ignored otherwise
63:32      reserved    Ignored
=========  ==========  =================================================================

A cell with both start and end set is a packet of one cell. Every cell of a
packet may carry any length from 1 to 88 bytes; the packet is the
concatenation of the cells' payloads in order.

4. Reassembly
=============

4.1 Buffer and slots
--------------------

Each slice holds 2,048 words of 16 bytes in eight banks. Context ``c`` owns
slots ``2c`` and ``2c+1``; slot ``s`` owns words ``128s`` to ``128s+127``, so a
packet holds at most 2,048 bytes. Word ``w`` is in bank ``w mod 8`` at row
``w / 8``.

4.2 Cell acceptance
-------------------

A cell is discarded with no change to any state when any of its three beats
fails parity, when its length is 0 or above 88, when its context number is at
or above ``CONTEXTS``, or when its context is disabled (section 5). Such a cell
leaves no trace; a later cell of the context then usually shows a sequence
gap.

Every other cell is a good cell. For a good cell of context ``c`` the
following steps are taken in order.

1. The expected sequence of ``c`` becomes the cell's sequence plus one, modulo
   256, whatever else happens to the cell.
2. If a packet is open on ``c`` and the cell's sequence differs from the
   expected sequence held before step 1, the open packet is dropped (a gap).
   Sequence numbers are compared modulo 256, so a run of 256 lost cells of a
   context, or a multiple, is not seen.
3. If the cell has start set and a packet is still open on ``c``, the open
   packet is dropped.
4. If the cell has start set, a free slot of ``c`` is taken (the lower-numbered
   one when both are free) and the packet opens there at byte 0. With no free
   slot the cell is dropped and no packet opens.
5. If the cell has start clear and no packet is open, the cell is dropped.
6. If the packet would grow beyond 2,048 bytes, the packet is dropped together
   with the cell.
7. Otherwise the payload is appended. If end is set the packet is complete
   and its slot is queued for read-out.

Dropping a packet frees its slot. No packet is open on any context after a
reset, so the first good cell after a reset is accepted if it has start set,
whatever its sequence. The drops are not counted at any port, since the block
has no register read path.

4.3 Read-out
------------

Complete packets of a slice leave in the order in which they were completed,
whatever their context. A slice sends a packet on ``out_`` as beats of 32
bytes: beat ``j`` holds packet bytes ``32j`` to ``32j+31``. ``out_sop`` marks
beat 0, ``out_eop`` the last beat, and ``out_bytes`` gives the valid bytes
(32 in every beat but the last). Bytes past ``out_bytes`` are zero. The beats
of one packet are sent in order and no beat of another packet comes between
them; idle cycles may come between beats.

A slot is freed when its last line has been read from the banks. A slice that
receives one cell every three cycles, in packets of one length, with its
output never stalled, sends every complete packet at the rate it arrives. It
never runs short of slots while the fabric keeps the rule of section 6 and
spreads its packets over at least four contexts. Packets of mixed lengths can
hold starts back while a long packet is read out, because later packets wait
behind it. A single context cannot take a packet every three cycles, since
each of its two slots is held from its start until the flag loop of section 6
has shown it free again.

4.4 Contexts at or above CONTEXTS
---------------------------------

With ``CONTEXTS`` below 8 the higher contexts do not exist. Their cells are
discarded as in section 4.2, and their slot flags are low.

5. Configuration
================

A cell whose beat 0 passes parity and has the config bit set is a
configuration cell. It is never forwarded to the slice. It writes a register
of its own stream's slice once all three of its beats have passed parity; a
configuration cell that fails parity on beat 1 or beat 2, or is cut short,
writes nothing. A configuration cell whose beat 0 fails parity cannot be told
from a data cell, so it is forwarded to the slice and discarded there.

The register address is header bits 31:24; the data is payload bytes 0 to 3
(bits 95:64 of beat 0). The context, start, end, length and sequence fields
are ignored, and a configuration cell changes no sequence state. A write to an
address other than those in the table below is ignored.

The register set of each slice is given in the table below.

=========  ==========  =====  ==========  ==========================================
Address    Name        Bits   Reset       Function
=========  ==========  =====  ==========  ==========================================
0x00       ENABLE      7:0    0xFF        Bit c enables context c
=========  ==========  =====  ==========  ==========================================

Clearing bit ``c`` drops the packet open on ``c``, if any, and frees its slot.
Packets of ``c`` that are already complete still leave. While ``c`` is
disabled its cells are discarded with no trace, and the flags of its slots are
low. The flags follow a write on the path of section 6: ``fc_slot_free`` shows
the new mask from edge 8, with edge 0 the launch of the configuration cell's
beat 0. After ``c`` is enabled again, no packet is open on it, so its cells are
dropped until a start cell, which also sets the expected sequence.

A configuration cell takes effect between the cells of its stream: every cell
whose beat 0 left the macro before the configuration cell's beat 0 is handled
with the old register value, and every later cell with the new one.

6. Flow control
===============

Bit ``16k + s`` of ``fc_slot_free`` is high when slot ``s`` of slice ``k`` is
free and its context is enabled. Because the fabric cannot know which slot a
start will take, it counts. It may send a start cell for context ``c`` of
stream ``k`` only while the number of the context's two flags that are high,
less the start cells it sent for ``c`` within the last ``L`` cycles, is at
least one. ``L`` is 9. For a start launched at edge ``t``, the flags are those
that the macro sampled at edge ``t - 1``, and the starts are those launched at
edges ``t - 9`` to ``t - 1``.

``L`` is the loop from the edge at which the macro launches beat 0 of a start
cell (edge 0) to the edge at which the macro samples the slot as taken. The
stages are listed in the table below. A start cell that is dropped (parity,
no free slot) takes no slot, and the rule stays safe.

======  ==================================================================
Edge    Register
======  ==================================================================
0       the macro launches beat 0
1       top capture register beside the macro
2       top repeater register beside the slice
3       slice input register holds beat 0, context state read
5       slice input register holds beat 2, whose parity is checked
6       context state and slot committed, slice ``st_slot_free`` register
7       top status register beside the slice
8       top ``fc_slot_free`` register beside the macro
9       the macro samples the flag low
======  ==================================================================

A freed slot shows as free on the same path, 4 cycles after the slice frees
it.

7. Egress
=========

7.1 Words
---------

A word moves when ``eg_valid`` and ``eg_ready`` are both high at an edge. Once
``eg_valid`` is high it stays high, and every other egress output holds its
value, until the word moves or a reset acts (section 8). While ``eg_valid`` is
low the other egress outputs have no defined value.

Word ``m`` of a packet holds packet bytes ``64m`` to ``64m+63`` in byte order,
so it is beats ``2m`` and ``2m+1`` of the slice's output. ``eg_bytes`` gives the
valid bytes (64 in every word but the last), and the bytes past it are zero.
``eg_sop`` marks the first word and ``eg_eop`` the last; a one-word packet has
both. ``eg_slice`` and ``eg_context`` name the slice and context of the
packet, so the traffic manager reassembles by the pair.

7.2 Interleaving and order
--------------------------

Words of packets from different slices may interleave word by word. The words
of one packet leave in order, and the packets of one slice leave in the order
in which that slice sent them (section 4.3), so the packets of one context
stay in order. A round-robin arbiter takes one word a cycle from the slices
that have a whole word ready; the order among slices is otherwise free.

Words pass through a 64-entry FIFO. When the FIFO is empty and the output
register can take a word, the word bypasses the FIFO; the order of words is
the same either way. When the FIFO is full, the arbiter takes no word and the
slices are held by ``out_ready``. ``eg_ready`` low for any time loses no word.

7.3 Latency
-----------

With ``eg_ready`` held high and no other traffic, the first word of a packet
is on the egress port (``eg_valid`` and ``eg_sop`` high) at most 16 cycles
after the macro launched the packet's last beat. Beats reach a slice input
register 3 cycles after the macro launches them.

8. Resets
=========

``rst_n`` is sampled by a top register and passed to every block (the receive
band, the configuration and status logic, the egress band and each slice)
through exactly three register stages, the third of which is inside each
slice for the slices. When ``rst_n`` is sampled low at edge ``t``, every
register of every block takes its reset value at edge ``t + 3``, and at each
later edge up to ``t' + 2``, where ``t'`` is the first edge at which
``rst_n`` is sampled high again. A single sampled low cycle therefore resets
the whole design at one edge. The packet buffer and FIFO contents are not
reset; every slot, context and FIFO pointer is.

Up to edge ``t + 2`` the design runs normally. From edge ``t + 3`` to edge
``t' + 2``:

* ``eg_valid`` and every bit of ``fc_slot_free`` are low,
* stream beats are ignored, and ``eg_ready`` has no effect,
* the ENABLE registers take 0xFF, no packet is open, and every slot is free.

The first edge of normal operation is ``t' + 3``. The first stream beat that
is accepted is the one that the top capture register samples at edge
``t' + 3``, which the macro launched at edge ``t' + 2``. ``eg_ready`` is first
used at edge ``t' + 3``. ``fc_slot_free`` stays low up to edge ``t' + 4`` and
shows the free slots of enabled contexts from edge ``t' + 5`` on.

The word that the egress port shows at edge ``t + 3`` was loaded before the
reset acted. It moves if ``eg_ready`` is high at that edge and is withdrawn
otherwise. Every packet held in the design at edge ``t + 3`` is lost, whether
it was open, complete or partly sent, and no word after the reset belongs to
it. The first word after the reset therefore has ``eg_sop`` high.

There is one clock domain, so no reset of one domain alone exists. ``scan_en``
high makes every flip-flop part of a shift register and leaves the function
undefined until the next reset.

9. Where requests meet
======================

Wherever two requests can meet on one address or resource, the outcome is
given in the table below, or the table states that the order is free. Rows
inside the slice are included where they fix what the ports show.

====  ========================================  ==============================================================
No.   Requests                                  Outcome
====  ========================================  ==============================================================
1     A bank write and a line read in one       The write takes the bank. The read-out asks for no line in a
      cycle                                     cycle whose bank requests carry a write, and asks again in the
                                                next cycle, since the writes of a slice are at least three
                                                cycles apart. Data and order at the ports do not change.
2     The last write of a packet and the        The packet is queued for read-out at the edge that registers
      first read of its slot                    its last bank write, and its first line reaches the banks one
                                                edge after that write, so no old line is read.
3     Two cells of one context, three cycles    The second cell is judged on the sequence, open packet, slot,
      apart                                     pointer and held partial word that the first cell left.
4     A start cell with no free slot            This needs both slots of the context to hold complete packets
                                                not yet read out, with no packet open. The cell is dropped and
                                                no packet opens. It still sets the expected sequence (section
                                                4.2, step 1), no flag changes, and the later cells of its
                                                packet are dropped by step 5. A start sent under the rule of
                                                section 6 always finds a slot.
5     A start cell on a context with an open    The open packet is dropped and its slot counts as free for the
      packet                                    start, which takes the lower-numbered free slot. That can be
                                                the slot that it has just released.
6     A slot freed by the read-out and a start  The freed slot counts as free from the next edge only. The
      cell of its context in one cycle          start takes the other slot when that one is free and is
                                                dropped otherwise (row 4). A start sent under the rule of
                                                section 6 always finds the other slot free.
7     A configuration cell and the cells of     The new value applies between cells in stream order (section
      its stream                                5), whatever their contexts. A configuration cell between the
                                                cells of a packet changes no sequence state and, unless it
                                                clears the packet's context, leaves the packet open.
8     ENABLE bit ``c`` cleared while a packet   The open packet is dropped, its slot is freed, and no word of
      is open on ``c``                          it leaves. Packets of ``c`` whose end cell came before the
                                                configuration cell still leave, in order. The flags of ``c``
                                                stay low until ``c`` is enabled again.
9     Two configuration cells on one stream     They apply in stream order, so the later value holds.
10    A configuration cell with a bad beat 1    ENABLE keeps its value and no beat of the cell is forwarded.
      or 2, or cut short                        A beat with ``sop`` high that cuts the cell starts a new cell.
                                                A configuration cell with a bad beat 0 is a data cell, which
                                                the slice discards.
11    Whole words of two or more slices at the  One word a cycle is taken, from the first slice with a whole
      arbiter in one cycle                      word after the slice taken last, in the order 0, 1, 2, 3, 0.
                                                The others hold their words. While every slice holds a whole
                                                word, any four consecutive words taken come from four slices.
                                                The order is otherwise free.
12    A whole word at the arbiter and a full    No word is taken while the FIFO's entries and the words taken
      FIFO                                      but not yet written add up to 64. The slices then hold their
                                                beats on ``out_ready``, and no stream is held.
13    A FIFO write and a FIFO read in one       Both take place, at different entries, and the count does not
      cycle                                     change. An entry is read only after the edge that wrote it.
14    A word from the arbiter while the FIFO    The word bypasses the FIFO when the skid register is empty and
      is empty                                  is written into the FIFO otherwise. The order of words is the
                                                same either way.
15    ``eg_ready`` low while ``eg_valid`` is    The word and every egress output hold until the word moves
      high, within a packet or between          (section 7.1). Later words wait in the skid register, the FIFO
      packets                                   and the slices, no word is lost and the order is kept. Cells
                                                are still accepted. The flags fall as complete packets fill
                                                the slots and rise as the slices read them out.
16    ``rst_n`` sampled low at edge ``t``       The word on the port moves at edge ``t + 3`` if ``eg_ready``
      while packets are read out                is high there and is withdrawn otherwise. The rest of that
                                                packet and every other packet in the design are lost, and no
                                                later word belongs to them (section 8).
17    Stream beats around the end of a reset    A beat that the macro launches at edge ``t' + 2`` or later is
                                                accepted, and an earlier one is ignored. The later beats of a
                                                cell whose beat 0 was ignored are stray beats (section 3.1).
18    ``eg_ready`` or a stream beat while a     Ignored (section 8).
      reset acts
19    Two complete packets of one slice         They leave in completion order, whatever their contexts
                                                (section 4.3).
====  ========================================  ==============================================================

10. Scan
========

Scan is used in ``shift`` mode at 100 MHz. ``scan_en`` may change only in
that mode and is held low in ``func`` mode. Chain ``3k + j``, for ``j`` from
0 to 2, is chain ``j`` of slice ``k``, and chains 12 to 15 are the top's own.

A slice chain is registered once at each end in the top. ``scan_in[3k + j]``
reaches the slice's ``scan_in[j]`` one cycle later through a stage register,
and the slice's ``scan_out[j]`` leaves on ``scan_out[3k + j]`` one cycle
after the end of the slice chain. Seen from the pins, each slice chain is
therefore two registers longer than inside the slice. The stage registers
are listed in the table below.

======================  ====  ===========================================  ===========================================
Register                Bits  Loaded from                                  Drives
======================  ====  ===========================================  ===========================================
``u_scan_stage.in_q``   12    ``scan_in[11:0]``                            ``scan_in[j]`` of slice ``k`` from bit
                                                                           ``3k + j``
``u_scan_stage.out_q``  12    ``scan_out[j]`` of slice ``k`` into bit      ``scan_out[11:0]``
                              ``3k + j``
======================  ====  ===========================================  ===========================================

The stage registers have no reset and load at every edge, whatever the value
of ``scan_en``. They are not scan flops and belong to no chain of the top. In
the RTL a slice leaves its ``scan_in`` unread and ties its ``scan_out`` low,
so ``scan_out[11:0]`` is low after the first edge. The top's own
``scan_out[15:12]`` is tied low until its chains are stitched.
