Mawlamyine-EMS integration notes
================================

The die carries sixteen copies of ``ems``, one per DDR5 channel. Each copy is a
hard block with its own mesh stop, channel scheduler and register port. This
note lists what chip integration must provide and what it receives.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - GDS, LEF abstract
     - ``make`` (hand-off targets)
     - seven-metal stack: no shape on M8, M9 or their vias
   * - Liberty timing model
     - one OpenROAD session per corner
     - slow (SS, 0.63 V, 100 C), typical and fast (FF) written apart, because a
       session with several corners gives the fast view the slow delays
   * - netlist, SPEF
     - final database
     - SPEF per corner
   * - SDC
     - ``flow/ems.sdc`` (functional), ``flow/ems_shift.sdc`` (scan shift)
     - port budgets count from the mean clock arrival at the port registers
   * - pin-order file
     - written from the placed pins
     - edge, order, layer and name of every pin
   * - seven-metal technology
     - ``make platform``
     - built from the installed ASAP7 kit by removing M8, M9 and their vias
       from the technology LEF, the RC tables and the layer map

Clocks and resets
-----------------

``mclk`` must be the channel controller clock at 1.25 ns, shared with the
scheduler, and ``rclk`` the register network's 10 ns clock. They are
asynchronous and may come from unrelated sources. ``mrst_n`` must reset the
channel scheduler together with this block, for at least 40 ns with both clocks
running. ``rrst_n`` must be low for at least 60 ns with both clocks running.

Ports
-----

Every data port is a flop at the pin, so the budgets of the interface document
(mesh 500 ps, scheduler 560 ps, register port 4.5 ns of ``rclk``) are the
outside delays that the neighbours may use, counted from the mean clock
arrival. ``mrsp_ready``, ``swb_ready`` and ``scmd_ready`` feed only the enable
of their port register. ``srb_*`` has no ready: the scheduler must deliver each
read beat, which the block has room for.

The south-edge pin order follows the neighbours' frozen order, west to east and
least significant bit first: ``mreq_*``, ``mrsp_*``, ``swb_*``, ``scmd_*``,
``srb_*``. The register port, scan, clocks and resets are on the west edge. The
block's power pins are its M7 straps.

Test
----

Scan has 16 chains: ``scan_in[14:0]`` and ``scan_out[14:0]`` on ``mclk``,
``scan_in[15]`` and ``scan_out[15]`` on ``rclk``. In shift both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` bypasses the reset
synchronizers, so the reset pins must be held inactive during shift.

Power
-----

The IR-drop limit of 2.5% per rail applies to this block alone. The chip's
grid and bumps add their own drop, so the chip budget must leave room for the
block's share.
