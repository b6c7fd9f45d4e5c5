.. ====================================================================
.. 005-memory-clock-gates.rst  Clock tree trial on the test design
.. ====================================================================

==============================================
Run 005: memory clock gates in the clock tree
==============================================

1 Run
=====

``flow/scripts/cts.tcl`` was run on 4 threads on the stitched database
of the 28,000-cell test design (the real top level, memories, loader,
APB and step controller, with the filter and cost datapaths reduced to
stubs), which had served to bring up the back-end stages. The design is
not the product, and its figures are not the macro's. What it showed
about the memory clocking holds for the product, since the memories,
their wrappers and the floorplan are the same.

2 Gates on a macro tree
=======================

The tree builder classed the 12 memory clock gates of the test design
as macro sinks and gave them a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6909 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 ...

That tree reached the gates' CLK pins 126 to 146 ps after the root,
against 290 to 340 ps at the registers, so every enable path into a
gate lost about 180 ps:

.. code-block:: text

    336.80 source latency u_loader.u_win_skid.count_q[0]$_SDFF_PP0_/CLK ^
   -126.30 target latency u_mem_w2.u_write_gate.u_icg/CLK ^

The gates were then taken off the clock before the tree was built,
placed by global placement's location, and connected to the nearest
register leaf afterwards. The gate then ran with the registers, but the
memory clock pin was reached at 435 ps:

.. code-block:: text

   13   12.2   21.9   37.7  240.1 ^ clkbuf_leaf_378_clk/Y (BUFx12_ASAP7_75t_L)
    1   25.6  387.1  191.2  431.2 ^ u_mem_h0.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
              290.4    3.5  434.7 ^ u_mem_h0.u_regfile/rclk (fakeregfile_128x64)

3 Diagnosis
===========

The memory Liberty gives its capacitance in pF, and each clock pin is
0.025 pF, that is 25 fF. An ICGx1 drives 25 fF at about 330 ps of slew
at SS, and the clock slew limit is 60 ps at TT. Moving the gate next to
the pin changed nothing, since the wire was not the load. Of the kit's
clock gates only ICGx6p67DC and ICGx8DC stay near 50 ps at that load at
SS.

4 Fix
=====

``fme_clock_gate`` instantiates ``ICGx8DC_ASAP7_75t_R`` (RTL change,
reason above). ``cts.tcl`` takes each gate off the clock, places it
beside its memory's clock pin, builds the register tree, and connects
the gate to the nearest register leaf of the same clock. The gate is
still an ICG to the tree builder and the resizer, which leave it as it
is.

The table compares the memory clock path of ``u_mem_h0`` at SS, with
placement parasitics and the tree estimated on M5.

==============================  ==============  ==============  ==============
Figure                          Stock tree      Gate on leaf    Gate on leaf
                                ICGx1           ICGx1           ICGx8DC
==============================  ==============  ==============  ==============
Gate CLK arrival                126 ps          240 ps          243 ps
Memory clock pin arrival        144 to 347 ps   435 ps          295 ps
Memory clock pin slew           not read        290 ps          42 ps
Register arrivals               290 to 340 ps   114 to 330 ps   114 to 330 ps
==============================  ==============  ==============  ==============

The bench passed 15 of 15 items with the new cell. The register skew of
the test design's tree was not judged, since its datapath was a stub.
