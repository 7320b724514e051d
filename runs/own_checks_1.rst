Project checks on the signed-off layouts
========================================

``make own-checks`` on the layouts of commit f2adc20, the same that both
whole sign-off runs passed. Every check passed. Lines from its output:

.. code-block:: text

   check_withdrawn: PASS 139 netlists, no instance of fakeregfile_128x64
   spec_cells: pass part, 0.75 times the planned 26000
   spec_cells: pass top, 1.21 times the planned 13000
   vt_share: PASS SLVT share 2.34%, at most 28%
   vt_share: PASS SLVT share 1.26%, at most 28%
   check_floorplan: build/part/2_place.def, 0 items failed
   check_floorplan: build/top/2_place.def, 0 items failed
   FIGURE clock_skew_ps_clk_slow 49.0          (partition)
   FIGURE clock_skew_ps_clk_slow 18.5          (top)
   SCAN PASS 9 chains, 1792 shifts
   SCAN PASS 81 chains, 1916 shifts
   reset-x top pass
   reset-x part pass
   flat func slow setup wns 54.9 ps tns 0.0 ps hold wns 30.5 ps
   flat func fast setup wns 434.9 ps tns 0.0 ps hold wns 10.6 ps
   flat shift slow setup wns 775.0 ps tns 0.0 ps hold wns 30.5 ps
   flat shift fast setup wns 869.1 ps tns 0.0 ps hold wns 10.6 ps

The clock check holds the skew of each level's own flip-flops to 60 ps. The
spread over every sink, register files and partitions included, was 78.3 ps
at the partition and 100.2 ps at the top (slow corner); those sinks are
clocked apart on purpose and timed with their own latency. Flat timing reads
the top's netlist with every partition's netlist and parasitics; its worst
paths lie inside the partitions.
