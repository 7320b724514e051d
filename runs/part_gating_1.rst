Gated register file clocks
==========================

The partition's whole sign-off passed at 64.9 mW on its workload, 55.0 mW
of it in the eight register files. Their Liberty charges 1.345 energy units
on every edge of ``rclk`` and of ``wclk``, and both clocks ran every cycle,
although a macro is written only while its half fills and read only on
every other drain cycle. At that power the block's static drop at the top
failed (538 mW for the block).

Each macro's read and write clocks now pass a clock gate of their own in
``dmp_bank``, enabled by the macro's read or write select and held open
during reset. The selects still reach ``ren_in`` and ``wen_in``. The
testbenches at both levels pass unchanged, with the read latency at 13
cycles.

Layout
------

The clock tree stage takes the gates out of the tree builder, swaps each for
the kit's strongest gate (ICGx8DC) and places it beside the macro's clock
pins. The wrapper's x1 gate would give the 25 fF clock pin about 180 ps of
slew.

In the first layout the gates hung on the net that feeds the nearest leaf
buffer, where the macro's clock buffer had hung before. Sign-off failed only
the record of its figures, but that net carried 12 gate clock inputs and
85 um of wire from a BUFx8, and its slew reached 136 ps at the typical
corner:

.. code-block:: text

   clknet_5_16__f_clk clkbuf_leaf_69_clk/A BUFx12_ASAP7_75t_L input slew 101.494743
   clknet_5_16__f_clk u_buffer.g_bank[3].u_bank.u_read_gate_low.u_icg/CLK ICGx8DC_ASAP7_75t_L input slew 136.341370

In the second layout each macro's two gates hang under a BUFx12 of their own
beside them, driven from one level above the nearest leaf buffer, so the
gates' clock inputs stand at the depth of the leaf buffers. The gates'
clock inputs see 15 ps of slew, the macro clock pins 22 ps. The gate enables
have 314 ps of setup at SS and 88 ps of hold at FF, and the macro inputs
21 ps of hold at FF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 301 s
   PASS  power        4 of 4 items passed, 405 s
   PASS  ir           2 of 2 items passed, 471 s
   SIGNOFF PASS dmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second run was made with ``--record`` and wrote runs/signoff.csv.

================================ ============ ============ ============
figure                           sign-off 2   gating 1     gating 2
================================ ============ ============ ============
verdict                          PASS         FAIL, record PASS
power (mW, workload)             64.9         28.8         28.8
register files (mW)              55.0         18.9         18.9
static drop (%, limit 0.8)       0.61         0.45         0.24
setup slack, func SS (ps)        +63.0        +59.5        +61.6
hold slack, func FF (ps)         +11.2        +10.8        +10.5
placed cells                     27,985       27,674       27,714
utilization (%)                  57.2         57.3         57.4
clock skew (ps)                  40.3         73.4         47.4
port skew (ps)                   7.7          8.3          10.6
clock slew (ps)                  28.1         24.1         23.5
================================ ============ ============ ============

The register files' figure holds the 1.2 mW a macro that the specification
states (9.6 mW of the 18.9), and their Liberty is typical only, so power and
drop are estimates. The top was not run again on this partition's power.
