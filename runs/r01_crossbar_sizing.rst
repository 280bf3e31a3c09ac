.. ===========================================================================
.. r01_crossbar_sizing.rst  Crossbar reach from the first synthesis counts
.. ===========================================================================

=================================
Run r01: Crossbar Reach Sizing
=================================

The crossbar (32 selectors, 8 bits each, a choice among ``SELECTOR_REACH``
PHV bytes) sets most of the block's size, so the reach was chosen from
synthesis counts of the full RTL, within the allowed 64 to 96. Every point
below uses the flow's synthesis settings (flow/config.mk: slow corner, LVT
and SLVT, ABC area script, no adder map) with only the reach changed. Counts
and areas are from the synthesis statistics report of each run, and the
areas include the eight macros at their Liberty area of 344 um2 each.

The first round used a key builder whose first level was a binary mux tree
over groups of 32 bytes.

============ ========== =============== =====================================
Reach        Cells      Cell area, um2  Note
============ ========== =============== =====================================
96           66,179     10,354          8,142 flip-flops
80           54,272     9,455
71           47,996     8,985
70           50,409     9,071           nearest 50,000
64           47,056     8,770
============ ========== =============== =====================================

The key builder was then rewritten to decode each byte index into one select
line per window byte and to gather the bytes with an AND-OR, two candidates
per selector at S5. The mux tree had repeated the select decoding for every
bit. The second round, on the final RTL, is below.

============ ========== =============== =====================================
Reach        Cells      Cell area, um2  Note
============ ========== =============== =====================================
96           47,770     8,932           chosen, 7,940 flip-flops
80           44,669     8,614
70           42,273     8,372
64           39,780     8,149
============ ========== =============== =====================================

Every reach in the allowed range now comes out below the planned 50,000
cells, so the reach stays at the planned 96 and every selector reaches every
PHV byte. Nothing was added to the design to approach the planned count. The
count grows by 8% from 64 to 96, so the reach costs little once the
selection is decoded once per selector.
