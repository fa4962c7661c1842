..
   ===========================================================================
   r12_top_tree_with_routed_slice.rst: top clock tree on the routed slice view
   ===========================================================================

============================================
r12: Top Clock Tree on the Routed Slice View
============================================

1. Runs
=======

``make top-cts THREADS=8`` on the 2:1 outline of run r11, with the slice's
views written from its routed database (run r10). Five settings of the tree
were tried, each from placement. The figures after the tree stage's repair
are given below (ps, SS unless marked; skew is the spread of the registers'
arrivals with each slice's registers counted at its pin plus the view's mean
clock tree path of 310 ps).

======  ==========================================  ===========  ===========  ========
Run     Change                                      Setup WNS    Hold at FF   Skew
======  ==========================================  ===========  ===========  ========
r12a    slice spine, register tree delay            -327.9       -74.3        231
r12b    plus a register on each slice chain end     -93.4        -71.2        237
r12c    plus early leaves delayed                   -130.3       -84.0        143
r12d    plus clones of the three large clock gates  -490.5       -63.7        302
r12e    clones removed, slice spine delayed         -130.3       -75.8        121
======  ==========================================  ===========  ===========  ========

2. Findings
===========

The slice's view gives ``core_clk`` to ``scan_out`` 718 ps at SS, since the
slice takes half the cycle for its scan ports and its chain ends lie inside.
The top's half of the cycle cannot also carry a wire of up to 550 um to the
west pins: the ``scan_out`` paths of slices 2 and 3 missed by up to 328 ps
(r12a). A plain register beside each west pin of a slice chain (24 in all,
D to QN) makes the long wire a whole-cycle path, and placement then met
setup at +18.7 ps with ideal clocks (r12b).

The tree builder left the top's registers spread from 729 to 966 ps, the
south band's capture and configuration registers last. Delaying each leaf
net whose registers came more than 10 ps ahead of the 95th percentile took
2,567 buffers and brought the spread to 121 ps with the slices
(r12c, r12e). The slices' spine is then delayed by one buffer, so that
their registers meet the top's mean.

Cloning the gates of over 400 registers, one copy for each 64 registers in
order of x (r12d), spread ``eg_ready``'s gate enables over the 270 um of the
egress pins and made that path 490 ps short, so it was removed. The
remaining worst setup path is ``eg_ready`` to the output register's clock
gate, whose tree puts the gate 190 ps ahead of its 526 registers, and the
receive side's configuration decode (``u_rx3`` to ``u_config3``, -77 ps).
Hold repair stops at RSZ-0064 with 6,044 buffers and -75.8 ps left at FF,
mostly between the status and flag registers and from the capture to the
repeat registers of the receive side.

3. Next
=======

The output register's clock gate needs an enable that does not come from
``eg_ready`` within the cycle, or no clock gate at all, which is an RTL
change. The leaf delays are set at SS only, so hold at FF needs the same
balance measured at FF.
