Test cases
----------

The cases are written by ``model/gen_cases.py``, which drives the reference
model one ``clk`` cycle at a time and records what it drove and what the
model produced. The cases are written for ``LANES`` = 3, and together they
run for 240,129 ``clk`` cycles. Every random source has a fixed seed, so the
files are the same on every run of the generator, which takes about 5 s.
With ``--trace NAME`` it prints one case clock by clock instead (slot
boundaries, lane 0's tap reads with their values, symbols, decisions and the
start of every update or action).

The symbols are random 1024-QAM levels, shaped by a raised-cosine pulse with
a roll-off of 0.2 and sampled at T/2, so that level ``a`` arrives as ``8a``
at unit gain. White Gaussian noise is added 38 dB below the signal. The
nominal channel has a pre-cursor echo one symbol early (0.020, 0.9 rad) and
post-cursor echoes at 1.5 and 3.5 symbols (0.036, -2.1 rad and 0.014,
0.4 rad). The echo fade has echoes of 0.10, 0.30 and 0.20 at -1, +1 and
+2.5 symbols, and the deep fade lowers the level by 8 dB. Unless the table
says otherwise, every case writes ``STEP`` = 0x080B_0E10, ``DISP`` =
0x1000_07D0, ``MSE_LEVELS`` = 0x0030_0024, ``COUNTS`` = 0x0200_0040 and
``LIMITS`` = 0x0400_0C00 before ``rst_n`` is released, and then sends
samples at the full rate.

An AXI operation whose response the specification leaves open, a tap window
access that meets an ``rst_n`` pulse or a register write that meets a
``reg_rst_n`` pulse, has bit 11 set in its ``.axi`` word, and its response
and read data are not checked. Reads of status registers are placed where
the value is steady for at least six ``clk`` cycles on each side of the
executing edge.

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Case
     - Exercises
     - Checked
     - Cycles
   * - ``workload``
     - full input rate, nominal channel, BLIND to RDE at symbol 334, LOCK at
       536, snapshot refreshes every 1024 symbols
     - every symbol, ``FIGURE clocks_per_symbol``
     - 30,200
   * - ``acquire_low``
     - input 6 dB below nominal, ``STEP`` = 0x080B_0E0F and ``DISP`` =
       0x1000_0A00, 3,000 symbols. The block stays in BLIND. The scale
       reaches its limit of 512 at symbol 1487, and the dispersion falls from
       about 6,500 to 4,200 but stays above ``rde_enter``
     - every symbol, ``STATUS`` in BLIND
     - 18,405
   * - ``acquire_high``
     - input 3 dB above nominal, jittered input with idle slots,
       ``rde_limit`` = 8192, RDE at symbol 495, LOCK at 6208. The scale
       swings between 205 and 290 for about 3,000 symbols after RDE is
       entered, and the MSE stays at or above ``lock_enter`` in RDE until it
       falls below at symbol 6208. It stays between 36 and 50 after lock, so
       decision-directed adaptation has not converged
     - every symbol
     - 52,557
   * - ``loss_restore``
     - ``snap_interval`` = 512, an echo fade of 70 symbols that starts 60
       symbols before the end of a refresh interval, so that the unlock
       count covers it, RESTORE at symbol 1081, TRIAL, LOCK at 1278, refreshes
       at 1279 and 1791, and a second fade of 70 symbols restored from the
       second refresh (RESTORE at 2054, LOCK at 2205). The next refresh, at
       2455, counts on from the snapshot count held at the loss
     - every symbol, no refresh between the start of the fade and the
       restore, ``STATUS`` and ``EVENTS``
     - 15,759
   * - ``loss_blind``
     - ``CTRL.restore`` = 0, ``trial_limit`` = 256, ``rde_limit`` = 1536:
       loss of lock to BLIND (INIT) at symbol 735, new lock at 2009,
       ``CTRL.restore`` = 1, a long fade whose trial runs out (RESTORE at
       2244, INIT at 2500), an RDE that runs out (INIT at 4037), LOCK again
       at 5145
     - every symbol, ``STATUS`` and ``EVENTS``
     - 31,911
   * - ``rde_fade``
     - ``rde_exit`` = 3072, the deep fade for 300 symbols, 40 symbols after
       RDE is entered at symbol 374, back to BLIND by ``rde_exit`` at
       529, second acquisition after the fade with LOCK at 2884. The fade
       does not reach the reset value of ``rde_exit`` (4096), because the
       scale follows the power average too slowly
     - every symbol
     - 18,813
   * - ``jitter``
     - jittered input at the limit of two samples in six clocks with late
       pairs, then seven samples on consecutive clocks (two dropped, at
       symbol 850). An even number of drops keeps the on-time samples at odd
       indices, so lock holds
     - every symbol, ``STATUS.overflow`` and ``EVENTS`` before and after
       ``CMD.clear``, ``SYMBOLS``
     - 8,145
   * - ``registers``
     - with the core in reset: every register's reset value, ``wstrb``
       patterns on every RW register, writes to RO registers, DECERR, the
       tap window (SLVERR). In traffic: window SLVERR, forced restore,
       freeze, forced restore rejected, quiet, every window word read,
       window writes with read-back, a window write with ``wstrb`` = 0x3, a
       window read and write in one cycle, frozen traffic on written taps,
       release of freeze with a window read in the same cycle
     - register contents and responses, every symbol, mode held at LOCK
       while frozen, loss and restore after release, ``CMD.clear``
     - 15,697
   * - ``resets``
     - ``rst_n`` alone for 3 cycles while frozen in LOCK with a sample
       captured at core edge 0, old snapshot words read through the window,
       new acquisition; ``reg_rst_n`` alone for 3 ``clk_reg`` cycles with a
       read in the first cycle after it; both together with a sample and an
       access in the first cycle after
     - every symbol, ``STATUS``, snapshot words kept, live taps back to
       their initial values, configuration back to reset values
     - 21,596
   * - ``reset_crossing``
     - ``reg_rst_n`` asserted at each of the eight ``clk`` cycles of a
       ``MODULUS`` write in LOCK, then ``rst_n`` asserted at each of 24
       cycles of a tap window access while frozen, new acquisition
     - every symbol, ``MODULUS`` and ``CTRL`` at their reset values, quiet
       after each core reset
     - 14,672
   * - ``forced``
     - ``STEP`` = 0x070B_0E10. ``CTRL.force`` from LOCK with ``force_mode``
       BLIND, RDE, LOCK and TRIAL for about 60 symbols each from symbol 638,
       ``CMD.restore`` under force, release in TRIAL and LOCK at symbol 901.
       Then forced BLIND with ``MODULUS`` = 0xFFFF_FFFF from symbol 1010, so
       that the scale reaches 512 and the dispersion sample, the CMA error,
       the outputs and the FFE taps saturate, and ``mu_cma`` = 0 for 50
       symbols. Then ``p_nom`` = 1, which takes the scale to 128, and forced
       LOCK with ``mu_dd`` = 31 and ``mu_dfe`` = 0, which saturates the DFE
       taps
     - every symbol, ``STATUS`` in each forced mode and with
       ``restore_rejected``, ``MSE`` and ``MEASURE`` at both limits of the
       scale, and every FFE tap and then every DFE tap read through the
       window while frozen
     - 12,374
