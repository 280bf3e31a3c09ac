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

====== ========================================= ======== ===================================== =================================
Case   Failing case                              Severity Fix                                   Covered by
====== ========================================= ======== ===================================== =================================
R1     ACTIVATE accepted after a WRITE that got  high     Host keeps one command outstanding.   ``+test=config``: refused WRITE
       BUSY, so the new copy runs with an                 ACTIVATE is refused INCOMPLETE        then ACTIVATE, and a partial
       unwritten word                                     unless the 8-bit written mask is      update, both INCOMPLETE, no mixed
                                                          full                                  context
R2     Ring accesses starve under back-to-back   high     ACTIVATE and READ_REG need no slot,   ``+test=guard``: WRITE under
       traffic                                            STATUS is answered in the ring        unbroken traffic completes, one
                                                          domain, slot guard after 64 cycles    slot lost
R3     Idle slot taken one cycle early, so a     high     A ring access takes a cycle with no   ``+test=config``: packet, gap,
       write meets the read of the PHV before it          PHV in S1                             packet with a WRITE pending
R4     Single reset undoes configuration or      high     Configuration cleared only by a       ``+test=reset_sweep``: each reset
       replays a command                                  joint reset; ABORTED; receiving       alone in every cycle of a command
                                                          toggle copies follow during reset     transfer
R5     Power grid cannot hold 2% at the macros   high     M5 straps at 2 um over each macro,    Static IR run at the first
                                                          M8 crossing each macro twice, M5 at   routed pass, per rail, macro
                                                          most 20 um apart over the logic       figures marked as estimates
R6     Macro clock pins break the 50 ps clock    medium   Each macro clock pin has its own      Clock transition script at every
       transition limit                                   leaf buffer inside the tree           corner, listing the macro pins
R7     Typical-only macro view needs a 10%       medium   0.90 early, 1.10 late, 1.14 late at   Constraint check of the early
       derate                                             SS on the macro cells                 sign-off run in CI
R8     STATUS cannot carry the listed fields;    medium   16-bit saturating counters in the     ``+test=ecc``: 1,000 corrected
       ring-side counters miss errors                     core domain read by READ_REG;         reads in a row counted exactly
                                                          STATUS in two pages
R9     A single node's ring reset drops other    medium   Ring reset is ring-wide; the master   ``+test=ring_reset``: ring reset
       nodes' messages                                    sends nothing while it is asserted    in mid traffic, core traffic
                                                                                                unaffected
R10    Base plus hash wraps into another table   medium   Rule base + 2^size at most 2^20;      ``+test=tables``: size 0, size
                                                          sum modulo 2^20, wrap documented      16, base at the top of the space
R11    Macro pin channel over-full               medium   Channel holds only read registers     Placement density and congestion
                                                          and hold buffers; decoders south of   of the channels at the first
                                                          the macro row                         placement
====== ========================================= ======== ===================================== =================================

2 Second Review
===============

A second reading of the plan found the cases below. Each held for the plan as
written and is fixed in the PCU Interface Specification.

====== ========================================= ======== ===================================== =================================
Case   Failing case                              Severity Fix                                   Covered by
====== ========================================= ======== ===================================== =================================
Q1     Joint reset leaves old or random memory   high     All 128 addresses of all macros are   ``+test=reset``: joint reset
       words live, with valid check bits                  written with zero words after a       after a configuration, results
                                                          joint reset, ``phv_ready`` low and    all zero on version 0
                                                          commands NOT_READY until done
Q2     Core reset drops a rewrite while the      high     Every reset, alone or joint, clears   ``+test=reset``: full mask, core
       mask stays full, so ACTIVATE swaps a               all written masks                     reset, ACTIVATE refused
       mixed copy
Q3     Message sent just after ring reset        medium   Master waits four ``ring_clk``        ``+test=ring_reset``: message at
       release is dropped and the host hangs              cycles after release                  the first permitted edge
Q4     Two resets in sequence look joint for a   high     A domain takes resets as joint only   ``+test=reset``: core released
       cycle through skewed synchronizers                 after four cycles of both asserted    as ring asserted, versions kept
Q5     ABORTED has no rule for a ring reset and  medium   Ring reset sets ABORTED only if a     ``+test=reset_sweep`` and
       no way to clear                                    command is pending; cleared by joint  ``+test=config``: STATUS with the
                                                          reset or STATUS with the clear bit    clear bit
====== ========================================= ======== ===================================== =================================

3 Changes After Review
======================

One change to the plan's crossing scheme was made while the interface was
specified, and it was checked against the same cases. A ring reset no longer
ends a command that the core domain has taken. The ring side's busy state is
the difference of the two toggles, so it clears only when the core side
answers. A core reset answers a pending command with ABORTED and suppresses
its effects, so ABORTED from a core reset always means that the command did
nothing. The cases R4, R9, Q2 and Q5 were worked through again with this
scheme and are covered by the runs named above.
