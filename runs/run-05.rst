Run 05: the CI flow from a clean build
======================================

Run 05 is ``scripts/ci_flow.sh`` on an empty ``build/flow``, with the flow of
run 04 and the RTL as it stood then (5,539 flops, 774,054 um2 of logic). It
took 5 min 41 s on eight threads: synthesis 1 min 8 s, floorplan and grid
50 s, global placement 2 min 28 s, the placed-design checks about 20 s and
sign-off's early run 34 s.

The placed-design checks passed in both modes. Sign-off's early run failed
its ``sdc`` check:

.. code-block:: none

   FAIL  sdc          17 of 21 items passed, 34 s
     fail input_delay/func: reg_rst_n, scan_in[7]: no [[timing.port]] gives input_ns ...
     fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] ...
     fail driver/func: clk, clk_reg, reg_rst_n and 9 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
     fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff

The limits give no ``func`` budget, driver or load for the clocks, the
resets, ``test_mode``, ``scan_enable`` and the scan ports, so every delay that
the SDC puts on them has nothing to be held to. The sign-off configuration
needs ``[[timing.port]]`` entries for them. Until then CI stops there, before
``check_floorplan.py``, which passed when run by hand on the same DEF with one
point of tolerance on the sizing:

.. code-block:: none

   PASS utilization by the starting definition 49.44% (logic 774054 um2, 5539 flops, macros 577600 um2) is 50%
   PASS placed utilization 45.8% (cells 1071697 um2) is at most 60%
   PASS 8 scan chains, 7 on clk and one on clk_reg
   0 failures

The RTL had grown by 156 flops and lost 11,000 um2 of logic since run 02, so
the outline is to be derived again at RTL freeze.
