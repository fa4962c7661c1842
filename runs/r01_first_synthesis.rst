..
   ===========================================================================
   r01_first_synthesis.rst: first slice synthesis and the choice of CONTEXTS
   ===========================================================================

=====================================
r01: First Synthesis and CONTEXTS
=====================================

1. Run
======

``make slice-synth`` and ``make slice-units`` at RTL 0b28c34, flat Yosys
synthesis at the SS corner with LVT and RVT cells, ``DFFHQx4`` left out and
the clock gates kept. The parameter ``CONTEXTS`` was set for each run by the
synthesis script's parameter override, and the rest of the flow was not run
for the counts.

2. Result
=========

The cell count of one slice, banks excluded, is given below for each
accepted value of ``CONTEXTS``.

==========  =======  ==========
CONTEXTS    Cells    Area (um2)
==========  =======  ==========
8           35,657   4,768
7           35,235   4,701
6           34,968   4,649
==========  =======  ==========

The plan estimated 26,000 cells. Contexts move the count by only 2%,
because most of it sits in the read-out (10,055 cells, three 1,024-bit line
buffers where the plan had two), the merge (9,167) and the rotate (8,700).
Of the cells, 7,897 are flip-flops and 3,077 are buffers that ABC inserted.
No SLVT cell is used.

3. Decision
===========

``CONTEXTS`` is set to 6, the value nearest 26,000 cells, as the default of
``rsm_slice``. The slice stays 34% above the estimate. The specification's
limit is 52,000 cells, so the size is not at risk, but the slice outline
grows from the plan's 126 by 176 um to 149.04 by 168.48 um at 54%
utilization, and the top's die grows to about 636 um to hold four slices.

Placement at CONTEXTS 6 (run r03) gave a setup WNS of -5.9 ps at SS, within
the target of -45 ps.
