Run 06: pipelined RTL, loop logic at the east edge
==================================================

Run 06 placed the RTL after the lane and the back units were pipelined
(commits "Lane: FFE and update products in carry-save form" and "Back
units: pipeline the DFE sum"), first in the floorplan of run 04 (variant
``r5``) and then with one floorplan change (variant ``r6``). Both stop at
global placement, and slack is taken as in the other runs.

In ``r5`` the pipelining moved the lanes' paths to about zero, but the
feedback unit got worse, because the placer spread the decision logic along
the west edge of the east region, 330 um wide and the full core height. Its
worst path ran from the phase counter through the decode buffers and the
operand mux of the shared DFE multipliers, with two gates driving about
0.15 pF each:

.. code-block:: none

   1    0.148    2.007    1.631    4.811 v _128896_/Y (sg13g2_nand3b_1)
   1    0.144    1.855    1.411   10.229 ^ _129825_/X (sg13g2_xor2_1)
                                    -4.503   slack (VIOLATED)

The symbol outputs, whose registers stood with that logic about 1.5 mm from
the east pins, also missed. The decision region was then narrowed to the
600 um at the east edge of the core, beside the symbol pins. The long
transfers are now the running sum from the last lane and the error
broadcast, each a whole clock between two registers, as the plan intends.

.. list-table:: Global placement
   :header-rows: 1

   * - Variant
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - HPWL (m)
     - Utilization
   * - ``r5``, decision region 1,626 um wide
     - -4.50
     - -1,680
     - -0.63
     - 6.45
     - 46%
   * - ``r6``, decision region 600 um at the east edge
     - -2.24
     - -503
     - -0.59
     - 4.32
     - 44%

.. list-table:: Worst setup slack of each unit, ``r6``
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Start of the worst path
   * - ``feedback``
     - -2.24
     - ``phase[1]``, through the DFE operand mux and a 16 x 6 product
   * - ``error_gen``
     - -0.88
     - ``distance[8]``, into the error product
   * - ``events``
     - -0.55
     - ``feedback.ev_symbol``, into the 32-bit symbol counter
   * - ``mode_ctrl``
     - -0.52
     - the core reset, before repair buffers its fanout
   * - ``lane[1]``
     - -0.08
     - ``update_im_carry[3]``
   * - ``lane[0]``, ``lane[2]``, ``modulus``
     - 0.0 or better
     -
   * - ``symbol_*`` outputs
     - +2.24
     -

Two further variants moved more units into the decision region: the event
counters (``r7``), then also the modulus estimator, with the window
sequencer joining the register bank (``r8``). Both were worse at global
placement, so the floorplan stays as in ``r6``:

.. list-table:: Worst setup slack (ns) at global placement
   :header-rows: 1

   * - Unit
     - ``r6``
     - ``r7``
     - ``r8``
   * - ``feedback``
     - -2.24
     - -2.87
     - -2.62
   * - ``error_gen``
     - -0.88
     - -1.34
     - -1.14
   * - ``mode_ctrl``
     - -0.52
     - -0.79
     - -1.72
   * - ``events``
     - -0.55
     - -0.49
     - -1.06
   * - ``lane[2]``
     - 0.08
     - -0.07
     - -0.71

Part of the spread between the variants comes from high-fanout nets (the
core reset, ``symbol_valid`` and the feedback unit's phase), which global
placement times before repair buffers them, so these figures move by several
tenths of a nanosecond from one placement to the next. The DFE operand mux
and the error product remain the worst paths and go back to the RTL.
