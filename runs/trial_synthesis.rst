Trial synthesis and the tracker size
====================================

The first synthesis of the whole RTL counted the cells at three tracker sizes.
Each run was Yosys with ``flow/synth.tcl`` at the SS corner, LVT first, on the
working tree just after commit 9f978ba; only ``TRACKER_ENTRIES`` differed
(``-G`` on ``read_slang`` in a scratch copy of the script).

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - cells
     - flops (DFFHQNx1)
     - area with macros (um2)
   * - 16
     - 86,884
     - 20,889
     - 22,175
   * - 32
     - 99,806
     - 23,327
     - 23,824
   * - 48
     - 119,187
     - 25,836
     - 26,331

Every size is well above the requirements' estimate of 50,000 cells, and the
tracker accounts for only about 13,000 cells between 16 and 32 entries. The
excess is in wide flop storage elsewhere: the 48-entry response queue (about
4,800 flops), the chain walker's event and wake queues (about 3,500), the
640-bit fill and writeback stages and the codeword write buffer. The locked
limits plan 100,000 cells, and 32 entries give 99,806.

``TRACKER_ENTRIES`` stays at 32. Sixteen entries, the size nearest to 50,000
cells, would cut the line rate to about 430 lines per 1,000 cycles (plan review
finding 10) for a 13% smaller netlist, and would still not come near the
estimate. The cell overshoot is listed as open until the queues are resized.
