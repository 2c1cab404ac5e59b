ABC script and delay target
===========================

The second run's worst paths were not only the quantizer. The colour converter and the transforms also missed by
50 to 120 ps, through ripple carries of majority gates that ABC had kept, because at ``-D 909`` such a chain
(about 50 ps a bit) looked fast enough to ABC. ABC times no clock-to-output, setup, uncertainty or wire. To
choose the synthesis settings, the RTL before the loop was repipelined, at four modes, was synthesised twice with
the flow's own synthesis in separate folders, and each netlist was timed with OpenSTA at the slow corner with the
functional SDC, ideal clocks and no wires.

.. code-block:: text

   A  ABC_AREA = 1 (delay-driven map), ABC_CLOCK_PERIOD_IN_PS = 600   worst slack max 72.61   tns max 0.00
   B  ABC_AREA = 0 (default script),   ABC_CLOCK_PERIOD_IN_PS = 600   worst slack max -75.01  tns max -7700.89

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Worst setup slack without wires
     - +73 ps
     - -75 ps
   * - Cells
     - 86,566
     - 69,218
   * - Cell and macro area
     - 21,819 um2
     - 20,473 um2
   * - SLVT cells
     - 24,342 (28%)
     - 16,021 (23%)

Setting A went into ``flow/synth.mk``. Its SLVT share at synthesis is above the specification's 25%, so the share
is measured again on every placed and final netlist; with the repipelined loop RTL of the third run it fell to
15.4% after placement. A third setting with LVT and RVT only was not run, because the flow's variable list could
not be passed through the make command line as written.
