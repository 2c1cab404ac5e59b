Mission-mode test pins and M2 relief
====================================

Run 7 took the whole flow again (``make final``) after four changes called for by run 6:

* The functional constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis, because the tester
  drives them only in test, where both clocks run at 10 ns.
* The three output entries of the coefficient FIFO open their clock gates on registered occupancy, and
  ``coef_ready`` only selects the data inside them (RTL commit 1544f79).
* Detailed placement keeps one site free beside every cell, because most routing markers of run 6 were M2
  end-of-line keep-outs between wires to the pins of abutting cells.
* Global routing reserves 50% of M2 and 40% of M3, and 20% and 15% of the layers above, in place of a flat 25%.

The tree arguments also carried ``-balance_levels``, which this OpenROAD reports as obsolete (CTS-0132). The
flag has since been removed.

Results
-------

Pin access at global routing took 18 s, against 489 s in run 6. Global routing moved wire from M2 and M3 to M4
and had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              639386        212235           33.19%             0 /  0 /  0
   M3              963864        272864           28.31%             0 /  0 /  0
   M4              982342        224179           22.82%             0 /  0 /  0
   Total          5601933       1060842           18.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 747350 um

Setup after repair at global route was -13.1 ps, on register paths into the reconstruction's DC registers, and
no port path missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Worst setup after the tree, SS
     - -5.5 ps
     - +0.2 ps
   * - Hold buffers inserted after the tree
     - 6,588
     - 5,192
   * - Worst setup after global route repair, SS
     - -30.7 ps (ports)
     - -13.1 ps (registers)
   * - M2 demand at global route
     - 271,910
     - 212,235
   * - Pin access at global route
     - 489 s
     - 18 s

Failure
-------

The run was stopped in the antenna check of global routing, which had spent over 20 minutes on one net. With
``scan_en`` constant, neither ``buffer_ports`` nor ``repair_design`` touched it, and it reached 10,294 pins as
one net from the port. The placement hook now lifts the case analysis while it gives ``scan_en`` and
``test_mode`` an input buffer each and ``scan_en`` a tree for slew and load, then sets it again. A trial on the
run 7 placement inserted 158 buffers in 7 nets and left each port driving one pin.

Not checked: detailed routing and everything after it, which run 8 takes up.

Run 8
-----

Run 8 repeated the flow with the placement hook that lifted the case analysis, inserted a buffer at each test
input and called ``repair_design``. The buffers went in, but ``repair_design`` left the enable as one net of
10,295 pins, and global routing again stopped in its antenna check on that net. Up to then the run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
   * - Placed setup, SS (placement estimate)
     - -7.0 ps, TNS -0.036 ns
   * - Setup after the tree and repair, SS
     - -13.5 ps, TNS -0.148 ns
   * - Hold buffers inserted after the tree
     - 10,192
   * - Setup after global route repair, SS
     - -1.4 ps
   * - Overflow
     - 0

The hook now builds the tree itself. It splits the enable's loads over bins of 14 um with at most 40 loads each,
gives every bin a BUFx6f leaf buffer, and feeds the leaves from BUFx12f branch buffers on bins of 56 um. Tried on
the run 7 placement, the largest signal net then had 111 pins, and the slowest leaf switched its 40 loads in
about 100 ps at SS.
