..
   ===========================================================================
   top.rst: units, stages and latency of the top level
   ===========================================================================

=====================================
Egress Cell Reassembly Engine: Top
=====================================

1. Design
=========

``rsm_top`` holds the receive macro, the four slices and the logic between
them. The receive band registers the macro's four streams twice on their way
to the slices, the configuration logic takes configuration cells out of each
stream, the status logic returns the slot flags to the macro, and the egress
band merges the slices' beats into 512-bit words on the egress port. Every
register is on ``core_clk`` and every control register has a synchronous
reset. The units are listed in the table below.

==========================  ====================================  =============================================
Module                      Instances                             Function
==========================  ====================================  =============================================
``rsm_reset``               ``u_reset``                           Registered reset tree
``rsm_rx``                  ``u_rx0`` to ``u_rx3``                Capture and repeater registers of one stream
``rsm_config``              ``u_config0`` to ``u_config3``        Configuration decode and ENABLE register
``rsm_status``              ``u_status``                          Slot flags to ``fc_slot_free``
``rsm_scan_stage``          ``u_scan_stage``                      Stage registers at the ends of slice chains
``rsm_egress``              ``u_egress``                          Egress band
``rsm_egress_buffer``       ``u_egress/g_buffer[k].u_buffer``     Two-word receive buffer of slice ``k``
``rsm_egress_arbiter``      ``u_egress/u_arbiter``                Round-robin arbiter, selected word register
``rsm_word_merge``          ``u_egress/u_arbiter/u_west``,        OR of two slices' words
                            ``u_egress/u_arbiter/u_east``
``rsm_egress_fifo``         ``u_egress/u_fifo``                   64-entry FIFO with bypass
``rsm_fifo_lane``           ``u_egress/u_fifo/g_lane[i].u_lane``  64 bits of each FIFO entry
``rsm_egress_output``       ``u_egress/u_output``                 Output and skid registers
``rsm_clock_gate``          83 in the egress band                 Clock gate of a register group
==========================  ====================================  =============================================

The slices are instantiated with no parameter override.

2. Stages by edge
=================

2.1 Stream path
---------------

A beat passes two top registers on its way to a slice, as listed in the table
below. Edge 0 is the edge at which the macro launches the beat.

=====  ==========================================================================
Edge   Register
=====  ==========================================================================
0      the macro launches the beat
1      capture register beside the macro (stage 1), read by the configuration logic
2      repeater register beside the slice (stage 2)
3      slice input register
=====  ==========================================================================

Nothing but a flip-flop stands between a macro pin and its capture register,
because the macro leaves 311 ps of the period. The capture registers have no
reset for the same reason. A one-bit flag per stream, reset with the receive
band, masks the captured valid instead, so the repeater takes no beat that was
captured at a reset edge.

2.2 Configuration cells
-----------------------

A cell whose beat 0 passes parity on all eight lanes and has header bit 5 set is
taken out of its stream. The repeater valid is held low for its beat 0 and for
the beats without ``sop`` that follow on consecutive cycles, up to beat 2. A
cycle with ``valid`` low or a beat with ``sop`` high ends the cell. The cell
writes the stream's ENABLE register only when beats 1 and 2 also pass parity,
the cell was not cut short and the address (header bits 31:24) is 0x00. The
value is bits 71:64 of beat 0. A configuration cell whose beat 0 fails parity
is forwarded as data. The timing is given in the table below, with edge 0 at
the launch of beat 0.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
1      beat 0 in the capture register, parity and header decoded
3      beat 2 in the capture register, write decided
4      the top's ENABLE register holds the new value and drives ``cfg_enable``
5      the slice's own input register holds it
6      beat 0 of a cell launched at edge 3 reaches the slice input register
=====  ==========================================================================

The slice therefore sees the new mask from the first cell that follows the
configuration cell, which is the order that the Interface, section 5, states.

2.3 Slot status
---------------

Each slice's ``st_slot_free`` passes two top registers, as listed below. Bit
``16k + s`` of ``fc_slot_free`` carries slot ``s`` of slice ``k``, and both
registers reset to zero.

=====  ==========================================================================
Edge   Register
=====  ==========================================================================
6      slice ``st_slot_free`` output register
7      status register beside the slice
8      ``fc_slot_free`` register beside the macro
9      the macro samples the flag
=====  ==========================================================================

The edges count from the launch of a start cell's beat 0, so the loop ``L`` is
9 cycles.

2.4 Reset
---------

``rst_n`` passes exactly three registers before it reaches any control
register, as listed in the table below, with ``rst_n`` sampled low at edge
``t``.

=======  ========================================================================
Edge     Register
=======  ========================================================================
t        pin register
t + 1    one block register for each slice, the receive band, the configuration
         and status logic, and the egress band
t + 2    band register of each top band, and each slice's own reset register
t + 3    every control register takes its reset value
=======  ========================================================================

The seven block registers are logically equal, as are the three band
registers. They carry a keep attribute, so that synthesis does not merge them
and each can stand beside its own block.

2.5 Scan chain stages
---------------------

``u_scan_stage`` registers the twelve slice chains at both ends beside the
west pins, as listed in the table below, because a chain end cannot cross the
top to its slice within the scan ports' half period. Its registers are plain
flip-flops without reset, not scan flops, and stand in no chain of the top.

=========  =====  ==========================================  ==========================================
Register   Bits   Input                                       Output
=========  =====  ==========================================  ==========================================
``in_q``   12     top pins ``scan_in[11:0]``                  slice ``scan_in``, 3 bits to each slice
``out_q``  12     slice ``scan_out``, 3 bits from each slice  top pins ``scan_out[11:0]``
=========  =====  ==========================================  ==========================================

Each slice's ``scan_in`` therefore follows its top pin one cycle later, and
each top ``scan_out`` follows its slice one cycle later. The slices leave
``scan_in`` unread and tie ``scan_out`` low in the RTL, so no port shows a
fault in these registers, and the top's testbench cannot see one. A project
testbench that reads the slices' scan ports inside the top checks both
(``make check-scan-stages``).

3. Egress band
==============

The egress band packs the slices' beats into words and sends one word a cycle
to the egress port. The slices' output pins span the full die width, while
the FIFO lanes and the egress pins are at the centre of the north band, so a
beat from slice 0 or 3 travels about 300 um. The stages are cut so that this
distance is crossed by plain register transfers (slice output to buffer, and
``out_ready`` back to the slice), and so that the arbitration, the 512-bit
select and the FIFO write or bypass each have a cycle of their own.

3.1 Receive buffer and ready rule
---------------------------------

Each slice has a buffer of two 512-bit entries. A beat moves at every edge at
which the slice output register holds a valid beat and ``out_ready`` is high,
since ``out_ready`` is that register's enable. Beat ``2m`` of a packet is
written into the lower half of an entry and beat ``2m + 1`` into the upper
half. A beat written into the lower half also zeroes the upper half, so a last
word of one beat has its upper 32 bytes zero. The word's byte count is the
first beat's count, or 32 plus the second beat's. An entry is complete after
its upper half is written, or after a lower beat with ``out_eop``.

``out_ready`` is a top register. At each edge it is loaded with "the entry
under the write pointer is not complete" in the buffer state that the same
edge produces, which already includes the beat taken and the word granted at
that edge. A beat taken at the next edge therefore always
finds its entry free, and no beat is ever lost.

A word granted at an edge is sent from its entry in the following cycle
(section 3.2). The entry counts as free from the grant edge, and the first
beat that can be written into it is taken at the next edge, at which the word
has already been read. The ready rule is therefore the same as for a buffer
read at its grant edge, and two entries suffice.

One slice can stream a beat every cycle. Its entry completes every second
cycle and is granted in the cycle that follows, while the other entry fills.

3.2 Arbiter
-----------

The arbiter takes one whole word a cycle, round robin from the slice after the
last one granted, among the slices whose buffer holds a complete entry. The
grant releases the entry at the edge where it is made, and each buffer
registers which of its entries was taken. In the next cycle each buffer drives
that entry through an AND-OR, or zero when nothing was taken, and the OR of
the four is loaded into the selected word register together with a valid flag
and the slice number. The data words meet by halves: ``u_west`` merges slices
0 and 1, ``u_east`` slices 2 and 3, and a last OR merges the halves. Synthesis
maps each half on its own, so that each bit keeps one OR per half, and
placement draws it towards the half's inner buffer: one word per half, and not
four, then runs along the strip below the FIFO lanes to every lane (record of
run r27). The 512-bit select is thus driven from registers, and
the selected word register is the only source of the FIFO write data.

A word granted at edge ``t`` is in the selected word register from ``t + 1``
and is written into the FIFO at ``t + 2`` at the earliest. The FIFO therefore
keeps a count of the entries it holds plus the words granted but not yet
written or bypassed, and the arbiter takes no word while that count is 64. The
FIFO can still fill all 64 entries, and never more.

With four slices backlogged, each slice is granted every fourth cycle and
refills its freed entry in two, so a whole word is waiting at every cycle and
the egress port is busy at every cycle.

3.3 FIFO and bypass
-------------------

The FIFO holds 64 words in eight ``fakeregfile_64x64`` lanes of 64 bits and a
64 by 14 flip-flop array for the control fields, on the same write and read
pointers. The control field layout is given in the table below.

=====  ==============
Bits   Field
=====  ==============
13     ``sop``
12     ``eop``
11:5   ``bytes``
4:3    ``slice``
2:0    ``context``
=====  ==============

The lanes read synchronously. At each edge the FIFO reads the address of the
head after that edge's pop, provided that an entry written before that edge
remains. The read data is then the head in the following cycle, and a flag
marks it valid. The control array row is read into a register on the same
rule. A write and a read therefore never meet on one address. The write mask
is tied high, taken as write-enabling, since the Liberty file states no
polarity.

While the FIFO is empty and the skid register is empty, the selected word goes
straight to the output stage. Otherwise it is written into the FIFO. The FIFO
head goes to the output stage whenever the skid register is empty.

3.4 Output and skid registers
-----------------------------

The egress outputs come straight from the output register. The skid register
behind it takes the word that arrives while the output register holds a word
that is not accepted. The upstream logic sees only the skid register's valid
flag, so ``eg_ready`` reaches only the output register's clock gate enable and
the valid flags, through two gates. The skid flag has four copies, each of
which selects 128 bits of the output data. Once ``eg_valid`` is high, the
output register is not loaded until the word moves. The output control fields
are reset to zero, so no egress control output is unknown while ``eg_valid``
is low.

3.5 Clock gates
---------------

The register groups with a common load enable are clocked through
``rsm_clock_gate``, whose test enable is ``scan_en``. They are listed in the
table below.

=====================  =====  ===================  ===========================
Group                  Gates  Flip-flops per gate  Enable
=====================  =====  ===================  ===========================
Buffer lower half      8      260                  beat into the lower half
Buffer upper half      8      264                  beat into the entry
Selected word          1      526                  word granted at the last edge
FIFO control row       64     14                   write at the row
Skid register          1      526                  word into the output stage
Output register        1      526                  load, or reset
=====================  =====  ===================  ===========================

4. Latency
==========

With ``eg_ready`` high and nothing queued, the egress stages of a two-beat word
are as listed in the table below, with edge ``X`` the edge at which the slice
output register holds beat 0.

=======  ========================================================================
Edge     Register
=======  ========================================================================
X        slice output register holds beat 0
X + 1    buffer lower half holds beat 0, slice output register holds beat 1
X + 2    buffer upper half holds beat 1, the entry is complete
X + 3    grant made and registered, entry released
X + 4    selected word register holds the word
X + 5    egress output register holds the word (FIFO bypassed)
=======  ========================================================================

A word of one beat reaches the egress output register at ``X + 4``. The top
adds 3 cycles from the macro to the slice input register and 5 from the slice
output register to the egress port. The slice holds beat 0 of a complete
packet in its output register 6 cycles after the packet's last beat reaches its
input register, so the last beat of a packet launched at edge 0 gives its first
egress word at edge 14, within the specification's 16.

5. Size
=======

The flip-flops of each unit are listed in the table below.

=========================  ===========
Unit                       Flip-flops
=========================  ===========
Receive band               2,129
Configuration              76
Status                     128
Reset tree                 11
Scan chain stages          24
Egress receive buffers     4,224
Arbiter and selected word  533
FIFO control               943
Output and skid            1,058
Total                      9,126
=========================  ===========

Synthesis to the ASAP7 library at the slow corner, with the slices, the macro
and the lanes as black boxes, gave 22,790 cells of 3,909 um2 before the scan
chain stages were written into the RTL, of which 9,102 were flip-flops and 83
clock gates. Placement with electrical repair brought this to 25,186 cells.

6. Interpretations
==================

The following points are read from the Interface document where it leaves
room, and the testbench should hold the design to them.

* The Interface, section 8, has every register take its reset value from edge
  ``t + 3``. The capture registers have no reset, and the flag of section 2.1
  masks their valid, which gives the same behaviour at every port.
* The Interface, section 7.2, bypasses the FIFO "when the output register can
  take a word". This is taken as "when the skid register is empty", since the
  word then enters the output or the skid register with the order unchanged.
* The Interface, section 7.2, has the arbiter take no word when the FIFO is
  full. It also takes none while the FIFO's entries and the words granted but
  not yet written add up to 64 (section 3.2), because those words may need
  entries. The FIFO still holds 64 words under back-pressure.
* The Interface, section 5, names ENABLE a register of the slice. It is held in
  the top and registered again at the slice's ``cfg_enable`` input.
* Beats with ``valid`` high and ``sop`` low that belong to no configuration
  cell are forwarded, and the slice ignores them (Interface, section 3.1).
