.. ===========================================================================
.. design_review.rst  Review findings of the PCU plan
.. ===========================================================================

==========================
PCU Design Review Record
==========================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it.
Each worked concrete cases through the plan and reported the faults that they
could show. The findings, the fix taken and the test or run that covers each
are listed below. Test names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ACTIVATE is accepted after a WRITE that got BUSY, so the new copy runs
       with an unwritten word. A partial update and a swap revive old words.
     - high
     - The host keeps one command outstanding. ACTIVATE is refused
       INCOMPLETE unless the program's 8-bit written mask is full.
     - ``+test=ring``: refused WRITE then ACTIVATE, and a partial update,
       both INCOMPLETE, no packet with a mixed copy
   * - R2
     - Ring accesses starve under back-to-back traffic.
     - high
     - ACTIVATE and READ_REG need no slot, STATUS is answered in the ring
       domain, and the slot guard makes a slot after 64 cycles.
     - ``+test=slots``: WRITE under unbroken traffic completes within the
       bound and costs one slot
   * - R3
     - The idle slot is taken one cycle early, so a write meets the read of
       the PHV accepted just before it.
     - high
     - A ring access takes a cycle with no PHV in S1.
     - ``+test=slots``: packet, one-cycle gap, packet, with a WRITE pending
   * - R4
     - A reset of one domain undoes configuration or replays a command.
     - high
     - Configuration is cleared only by a joint reset, ABORTED reports a
       command ended by a reset, and receiving toggle copies follow their
       synchronizers during reset.
     - ``+test=reset_core`` and ``+test=reset_ring``: each reset alone at
       its minimum length, swept over every cycle of a WRITE and an ACTIVATE
       transfer
   * - R5
     - The power grid cannot hold 2% drop at the macros.
     - high
     - M5 straps at about 2 um over each macro, M8 crossing each macro
       twice, M5 at most 20 um apart over the logic.
     - Static IR of the routed block, per rail, macro figures marked as
       estimates
   * - R6
     - Macro clock pins break the 50 ps clock transition limit.
     - medium
     - Each macro clock pin has its own leaf buffer inside the tree.
     - Clock transition script at every corner, listing the macro clock pins
   * - R7
     - The typical-only macro view needs a 10% derate.
     - medium
     - 0.90 early and 1.10 late on the macro cells, 1.14 late at SS.
     - Constraint check of the early sign-off run in CI
   * - R8
     - STATUS cannot carry the listed fields, and ring-side counters miss
       back-to-back errors.
     - medium
     - 16-bit saturating counters in the core domain read by READ_REG, and
       STATUS in two pages.
     - ``+test=ecc``: 1,000 corrected reads in a row counted exactly
   * - R9
     - A single node's ring reset drops other nodes' messages.
     - medium
     - The ring reset is ring-wide, and the master sends nothing while it is
       asserted.
     - ``+test=reset_ring``: ring reset in mid ring traffic, core traffic
       unaffected, no command run twice or in part
   * - R10
     - Base plus hash wraps into another table.
     - medium
     - Rule base + 2^size at most 2^20, sum modulo 2^20, wrap documented.
     - ``+test=slots``: size 0, size 16, sizes above 16, a base at the top
       of the space
   * - R11
     - The macro pin channel is over-full.
     - medium
     - The channel holds only read registers and hold buffers, and the
       decoders sit south of the macro row.
     - Placement density of the channels at the first placement (run
       record r02)

2 Second Review
===============

A second reading of the plan found the cases below. Each held for the plan as
written and is fixed in the PCU Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A joint reset leaves old or random memory words live with valid check
       bits, so a program runs an old copy without ACTIVATE.
     - high
     - All 128 addresses of all macros are written with zero words after a
       joint reset, with ``phv_ready`` low and commands NOT_READY until done.
     - ``+test=reset_joint``: results all zero on version 0 after a joint
       reset from a random state
   * - Q2
     - A core reset drops a rewrite while the mask stays full, so ACTIVATE
       swaps a mixed copy.
     - high
     - Every reset, alone or joint, clears all written masks.
     - ``+test=reset_core`` and ``+test=reset_ring``: full mask, reset,
       ACTIVATE refused INCOMPLETE
   * - Q3
     - A message sent just after ring reset release is dropped and the host
       waits for ever.
     - medium
     - The master waits four ``ring_clk`` cycles after release.
     - ``+test=reset_ring``: message at the fourth edge after release taken
   * - Q4
     - Two resets in sequence look joint for a cycle through skewed
       synchronizers.
     - high
     - A domain takes resets as joint only after four cycles with both
       asserted.
     - ``+test=reset_joint``: one reset released as the other is asserted,
       both orders, configuration kept
   * - Q5
     - ABORTED has no rule for a ring reset and no way to be cleared.
     - medium
     - A ring reset sets ABORTED only if a command is pending. A joint reset
       or STATUS with the clear bit clears it.
     - ``+test=reset_ring`` and ``+test=ring``: STATUS page 1 after each
       reset, STATUS with the clear bit

3 Changes After Review
======================

One change to the plan's crossing scheme was made while the interface was
specified, and it was checked against the same cases. A ring reset no longer
ends a command that the core domain has taken. The ring side's busy state is
the difference of the two toggles, so it clears only when the core side
answers. A pending command that the core domain has not executed when it
enters reset is answered ABORTED and has no effect, so ABORTED from a core
reset always means that the command did nothing. One that it has executed
returns its outcome as usual. The cases R4, R9, Q2 and Q5 were worked through again with this
scheme and are covered by the runs named above.
