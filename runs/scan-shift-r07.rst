Scan shift simulation, run r07
==============================

``scripts/scan_shift.py`` shifted a random pattern through every chain of run r07's final netlist (231,000 instances with fill) in Verilator, with ``scan_en`` and ``test_mode`` at 1 and all three clocks toggling.
All 60 chains of that run shifted exactly, for example::

   chain 0 core_clk 445 flops: PASS
   chain 58 pcm_clk 119 flops: PASS
   chain 59 ring_clk 393 flops: PASS
   SCAN SHIFT PASS

Building the netlist took about 70 minutes on two threads, almost all of it in the C++ compiler.
The check was seen to fail when it was written, on a small stand-in netlist with one scan input reconnected to the wrong stage.
The 72 chains of runs r08 and r09 have not been simulated yet.
