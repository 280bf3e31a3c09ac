.. ===========================================================================
.. integration.rst  Integration notes for the switch top
.. ===========================================================================

==========================
PCU Integration Notes
==========================

1 Placement
===========

The block is placed unrotated directly above the match engine of its stage,
so that its south edge faces the match engine's pin band. The south pins run
west to east in the match engine's order: ``phv_data`` bits 0 to 767,
``phv_valid``, ``phv_ready``, ``phv_program``, ``out_key_a``,
``out_key_b``, ``out_addr_a``, ``out_addr_b``, ``out_microcode``,
``out_valid`` and ``out_ecc_error``, with bit 0 of each bus to the west. The
ring, clock, reset and scan pins are on the north edge, the ring pins near
its centre. Signal pins use M3 to M7. The supply pins are M9 straps, and the
top's grid connects to them on M9.

The outline is fixed at RTL freeze and recorded in the README with the
commit that froze it.

2 Hand-off Views
================

``make views`` writes the views below into ``build/views``. Each is made from
the routed database of the same build.

=================== ============================================================
File                Content
=================== ============================================================
pcu.gds             layout, cells by reference to the kit's GDS
pcu.lef             abstract with pins and obstructions
pcu_SS.lib          timing model at SS, 0.63 V, 100 C, written alone
pcu_TT.lib          timing model at TT
pcu_FF.lib          timing model at FF, fresh cells
pcu.v               gate-level netlist with scan chains
pcu.spef            parasitics of the routed block
pcu_func.sdc        functional constraints, as signed off
pcu_shift.sdc       scan shift constraints
pcu_pins.csv        pin order view: edge, order, pin, layer and centre in um
=================== ============================================================

Each timing model is written in a session with one corner loaded and without
the port drivers of the block's constraints, because the model would
otherwise count the driver into every arc and show hold better than flat
timing does.

3 Clocks and Resets
===================

``core_clk`` (1.0 GHz) and ``ring_clk`` (200 MHz) are asynchronous in
functional mode. In shift mode both run at 100 MHz from the tester, in phase.
Port budgets are taken from the mean clock arrival at the block's registers:
the top must deliver the PHV and program ID within 400 ps of the clock edge
and can take the outputs 450 ps after it. Ring ports have 2.5 ns each way.

Both resets are asynchronous at the pins and active low. Each must last at
least 100 ns, and a joint reset needs both asserted together for at least
100 ns. The ring master must assert ``ring_rst_n`` of every node together and
wait four ``ring_clk`` cycles after release before it sends. After a joint
reset the block clears its memories for 128 cycles with ``phv_ready`` low.

4 Host Software
===============

The host keeps one command outstanding per node and sends the next only after
ACCEPTED, retrying BUSY and NOT_READY. A program is updated by writing all
eight words of its inactive copy and then sending ACTIVATE. ACTIVATE is
refused as INCOMPLETE while any word is missing since the last swap or the
last reset. After STATUS reports ABORTED the host writes all eight words again
before ACTIVATE. Configuration writes cost at most one packet slot in 64
under unbroken traffic.

5 Power
=======

The macro power (2.5 mW each) is an assumed figure and the SRAM view is
typical only, so the block's power and IR-drop results are estimates. The
block's share of the IR-drop budget is 2% per rail, measured from its M9
supply pins. The top's own drop adds to it.
