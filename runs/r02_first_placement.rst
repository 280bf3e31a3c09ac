.. ===========================================================================
.. r02_first_placement.rst  First placement of the full-size block
.. ===========================================================================

=================================
Run r02: First Placement
=================================

The flow at commit ab39cd9 (``make place``, then ``make place-report``) took
the full RTL with ``SELECTOR_REACH`` at 96 through synthesis, the project's
floorplan, scan swap and stitching, and timing-driven placement. The clocks
are ideal at this stage. Timing is at SS with the 5% OCV, the 4% aging
derate on late cell delays and the macro derates of the constraints.

The figures from the placement report are below.

==================================== =====================================
Item                                 Value
==================================== =====================================
Die                                  202.745 x 101.373 um
Core                                 194.076 x 96.930 um
Cells                                58,235 (7,941 flip-flops, 85 ICGs)
Buffers and inverters                22,659
SLVT share                           10.5%
Utilization after placement          58.2% (cells, taps, macros)
Setup WNS at SS, with aging          +31.4 ps, TNS 0
Setup WNS at SS, without aging       +50.5 ps
==================================== =====================================

The worst endpoints are listed below with their slack.

=============================================== ========== ==================================
Endpoint                                        Slack, ps  Path
=============================================== ========== ==================================
``scan_out[4]``                                 +31.4      chain end in the south PHV registers
``scan_out[0]``                                 +110.8     as above
``u_key_a_layout0.u_macro/addr_in[0]``          +135.7     activate program, version select,
                                                           address fan-out to eight macros
``u_masks.g_program[18].bits[4]``               +185.6     written mask update
=============================================== ========== ==================================

The functional datapath (crossbar, CRC and adder) is not among the worst
paths. The worst paths are scan chain ends that lie far from their north-edge
pins, which the stitching order will fix, and the macro address fan-out,
which has 136 ps to spare before the clock tree.

The project's floorplan rules failed this run on two items. The starting
utilization read 51.2%, because the check measured the floorplan database
after the scan swap had already replaced every flip-flop by its larger scan
twin. Measured on the synthesized netlist over the same core, as the
specification defines it, the starting utilization is 48.0%, and the check
now reads the synthesized database for it. The macros had no placement
halos, only the channel regions, and the flow now gives each macro a halo.

The density map after placement (doc/pcu_placed.png) shows the PHV input
registers along the south edge and even density elsewhere. The read-register
channels between the macro pairs hold only their 128 read registers and two
clock gates each (R11), and were not crowded. Nothing here was routed, so
congestion was not measured.
