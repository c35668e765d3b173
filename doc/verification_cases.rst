Test cases
----------

The cases are written by ``model/gen_cases.py``, which drives the reference
model one ``clk`` cycle at a time and records what it drove and what the
model produced. The cases are written for ``LANES`` = 3, and together they
run for 1,127,721 ``clk`` cycles. Every random source has a fixed seed, so the
files are the same on every run of the generator, which takes about 25 s.
With ``--trace NAME`` it prints one case clock by clock instead (slot
boundaries, lane 0's tap reads with their values, symbols, decisions and the
start of every update or action).

The symbols are random 1024-QAM levels, shaped by a raised-cosine pulse with
a roll-off of 0.2 and sampled at T/2, so that level ``a`` arrives as ``8a``
at unit gain. White Gaussian noise is added 38 dB below the signal. The
nominal channel has a pre-cursor echo one symbol early (0.020, 0.9 rad) and
post-cursor echoes at 1.5 and 3.5 symbols (0.036, -2.1 rad and 0.014,
0.4 rad). The echo fade has echoes of 0.10, 0.30 and 0.20 at -1, +1 and
+2.5 symbols, the deep fade lowers the level by 8 dB, and the clean channel
has the main path alone. The early ray channel (``EARLY_RAY``) has the main
path and a real echo of 0.5 one symbol early. A change of channel reaches
the block up to 16 symbols late, because the source generates its samples in
blocks.

Unless the table says otherwise, every case writes the acquisition settings
before ``rst_n`` is released and then sends samples at the full rate. They
are ``STEP`` = 0x080B_0C10 (``mu_rde`` 12, the reset value), ``DISP`` =
0x1000_07D0, ``MSE_LEVELS`` = 0x0022_4022 (``lock_enter`` 34, ``lock_hold``
4, ``unlock_level`` 34, the reset value), ``COUNTS`` = 0x0200_0040 and
``LIMITS`` = 0x0400_0C00 (``rde_limit`` 3072, ``snap_interval`` 1024). They
are the acquisition configuration that the specification's acquisition
limits refer to, and ``ACQUIRE`` in the generator. ``acquire_low``,
``acquire_high``, ``loss_blind``, ``resets`` and every later segment keep
``rde_limit`` at its reset value instead (``LEVEL_RANGE`` in the
generator), as the limits assume. With an ``rde_limit`` of 3072 the
acquisition of ``loss_blind`` after its first loss of lock runs out of RDE
at symbol 4479 and falls back before it has converged.

Every acquisition starts with a level phase of 80 symbols in BLIND in which
no error is admitted, and RDE is entered when the dispersion average has
fallen below ``rde_enter``, at about symbol 330 after a reset. In RDE the
MSE average wanders around ``lock_enter`` until it stays below it for 64
decisions, so the time to LOCK varies between cases by more than 1,000
symbols. Symbols are numbered from 0 after each core reset. An event "at
symbol ``n``" is the decision of symbol ``n``, so "LOCK at 1130" makes symbol
1131 the first in LOCK. The generator asserts each event that the table
names, and a case that misses one is not written.

Four cases go on after their first part with further segments. A segment
starts with an ``rst_n`` pulse while the input is stopped. The acquisition
configuration (``LEVEL_RANGE``, with ``CTRL`` where the table gives it) is
written while the core is in reset, and a new source then sends samples at
the full rate, as at the start of a case. The generator asserts nothing
about lock in these segments. It runs the model until the segment has
shown what the testbench judges, or until the limit has passed, and then
ends the segment, so that a design that misses a limit still gets its
stimulus and expected symbols, and the miss shows in the bench run and in
the model tests. A segment that acquires ends ``SETTLE_SYMBOLS`` + 1
symbols after its first symbol in LOCK, or after ``LOCK_WITHIN`` symbols
without LOCK. A segment with a change of level (``level_change`` in the
generator) runs on the nominal channel until ``CHANGE_AFTER_LOCK`` (1,500)
symbols after its first symbol in LOCK. The input level then steps down by
3 dB for good, or the deep fade follows for 400 symbols and then the
nominal channel again. The segment ends ``SETTLE_SYMBOLS`` + 1 symbols
after the first symbol in LOCK that follows a loss of lock. Without a
loss or a return it ends ``RELOCK_WITHIN`` symbols after the step, or
``RELOCK_AFTER_FADE`` symbols after the end of the deep fade (see the
verification document, Return to LOCK after a change of level). Each
segment ends with a read of ``STATUS`` and ``MSE``, or ``STATUS`` and
``EVENTS``, with the input stopped.

An AXI operation whose response the specification leaves open, a tap window
access that meets an ``rst_n`` pulse or a register write that meets a
``reg_rst_n`` pulse, has bit 11 set in its ``.axi`` word, and its response
and read data are not checked. Reads of status registers are placed where
the value is steady for at least six ``clk`` cycles on each side of the
executing edge, except in the stretches that find the edges of quiet. There
a ``STATUS`` read and a tap window access are strict operations at one
exact edge (``exact`` in the generator), and their expected response and
data are the model's at that edge. A core reset inside a case can place
core edge 0 on either parity of the ``clk_reg`` edges (``restart_core``),
so that every edge of a range can be reached.

.. list-table::
   :header-rows: 1
   :widths: 14 38 34 14

   * - Case
     - Exercises
     - Checked
     - Cycles
   * - ``workload``
     - full input rate, nominal channel, level phase to symbol 79, BLIND to
       RDE at symbol 336, LOCK at 1130, the snapshot at 1131 and refreshes
       every 1024 symbols (2155, 3179, 4203)
     - every symbol, ``FIGURE clocks_per_symbol``, the acquisition limits
     - 30,200
   * - ``acquire_low``
     - input 6 dB below nominal. The level phase measures a power of 605,
       which sets ``g`` to its limit of 512, the spike to 32767 and the step
       offset to -2. RDE at symbol 328, LOCK at 1220. Then a segment on the
       early ray channel at nominal level (seed 4). Its level phase sets
       ``g`` to 239 and RDE follows at symbol 429. RDE runs out of
       ``rde_limit`` at 16813, 33198, 49583 and 65968, each time returning
       to BLIND with its taps and to RDE on the next symbol, and LOCK
       follows at 70646. That LOCK is lost at 70807 and restored, the trial
       reaches LOCK at 71276, and symbol 75359 is the first in LOCK with
       the MSE below 16. The segment ends 200 symbols later
     - every symbol, the acquisition limits in the first segment,
       ``STATUS`` and ``MSE`` with the input stopped. The second segment is
       judged against the nominal limits and printed as ``LISTED MISS``,
       which fails the run only if it meets every one, and is held to the
       early ray channel's own limit of 300,000 symbols
     - 467,610
   * - ``acquire_high``
     - input 3 dB above nominal, jittered input with idle slots. The level
       phase measures a power of 4818 (``g`` = 192, spike 12288, step offset
       +1). RDE at symbol 317, LOCK at 2666. Then a segment at 3 dB above
       nominal at the full rate with seed 507 (``g`` = 172, RDE at 345,
       LOCK at 3347)
     - every symbol, the acquisition limits in both segments, ``STATUS``
       and ``MSE`` with the input stopped
     - 54,854
   * - ``lock_dip``
     - RDE at symbol 351 on the nominal channel, then 60 symbols of the echo
       fade, which take the MSE to about 150. Clean input from symbol 412
       until the MSE falls below ``lock_enter``, then the echo fade again.
       The samples already on their way keep the MSE below ``lock_enter``
       for 30 decisions (symbols 556 to 585), and the mode stays RDE. After
       symbol 664 clean input is held: the MSE is below ``lock_enter`` from
       symbol 2296, and LOCK follows at 2359, the 64th decision in a row
     - every symbol, ``symbol_lock`` low and the mode RDE in symbols 395 to
       664 with a run of 8 to 63 symbols below ``lock_enter``, LOCK only
       after 64
     - 15,183
   * - ``loss_restore``
     - ``snap_interval`` = 512, an echo fade of 70 symbols that starts 60
       symbols before the end of a refresh interval, so that the unlock
       count covers it, RESTORE at symbol 2664, TRIAL, LOCK at 2830,
       refreshes at 2831 and 3343, and a second fade of 70 symbols restored
       from the second refresh (RESTORE at 3606, LOCK at 3823). The next
       refresh, at 4073, counts on from the snapshot count held at the loss.
       Then two segments with ``CTRL.restore`` = 1. In the first the input
       level steps 3 dB down for good (seed 1, LOCK at 3027, step at 4528),
       the restore at 4697 is followed by a trial that runs out (INIT at
       5209), and a new acquisition reaches LOCK at 7916. In the second the
       deep fade (seed 3, LOCK at 2587, fade from 4088) is restored at 4246
       and the trial reaches LOCK at 4592
     - every symbol, no refresh between the start of the fade and the
       restore, ``STATUS`` and ``EVENTS``. In each segment the acquisition
       limits, LOCK held until the change, a loss of lock after it, and
       LOCK again with the MSE below 16
     - 113,070
   * - ``loss_blind``
     - ``CTRL.restore`` = 0, ``trial_limit`` = 256: an echo fade of 70
       symbols, over before the level phase measures, loss of lock to BLIND
       (INIT) at symbol 1326, new lock at 4789. Then ``CTRL.restore`` = 1
       and ``rde_limit`` = 512: an echo fade of 250 symbols whose trial runs
       out (RESTORE at 5035, INIT at 5291), an RDE from 5372 that runs out
       at 5884 and returns to BLIND with its taps, RDE again at 5885 with
       ``rde_limit`` back to its reset value, LOCK again at 6396. Then three
       segments with ``CTRL.restore`` = 0 and the deep fade: seed 1 (LOCK
       at 3027, fade from 4528, loss at 4688), seed 4 (LOCK at 2374, fade
       from 3875, loss at 4072) and seed 267 (LOCK at 1213, fade from 2714,
       loss at 2908). Each loss falls inside the fade, so its level phase
       measures the faded input. The level watch measures again after the
       fade (INIT at 5119, 4351 and 3327), and LOCK follows at 9884, 7945
       and 7326
     - every symbol, ``STATUS`` and ``EVENTS``. In each segment the
       acquisition limits, LOCK held until the change, a loss of lock after
       it, and LOCK again with the MSE below 16
     - 209,180
   * - ``rde_fade``
     - ``rde_exit`` = 3072, the deep fade for 130 symbols, 40 symbols after
       RDE is entered at symbol 375, back to BLIND by ``rde_exit`` at 540.
       The level phase to 620 sees the last faded samples in its first
       symbols and sets ``g`` to 274. RDE at 720, LOCK at 3017. The fade does
       not reach the reset value of ``rde_exit`` (4096), because the scale
       follows the power average too slowly. Then a segment (seed 12,
       ``CTRL.restore`` = 0, ``unlock_count`` = 1024) with the deep fade for
       600 symbols in RDE, entered at 375: the level watch ends the RDE with
       an INIT at 767, the level phase measures the fade, and the watch
       measures again after it (INIT at 1279). RDE at 1405 runs out of
       ``rde_limit`` at 4477 and goes on from 4478 with its taps, LOCK at
       5233. Then the deep fade for 600 symbols in LOCK: the watch declares
       the loss (INIT at 7167) before the unlock count can, measures again
       after the fade (INIT at 7423), and LOCK follows at 10859
     - every symbol. The generator asserts that each watch action falls on
       a symbol 255 mod 256 within two blocks of the fade's start
     - 93,933
   * - ``jitter``
     - jittered input at the limit of two samples in six clocks with late
       pairs, then seven samples on consecutive clocks (two dropped, at
       symbol 2495). An even number of drops keeps the on-time samples at
       odd indices, so lock holds
     - every symbol, ``STATUS.overflow`` and ``EVENTS`` before and after
       ``CMD.clear``, ``SYMBOLS``
     - 20,343
   * - ``registers``
     - with the core in reset: every register's reset value, ``wstrb``
       patterns on every RW register, writes to RO registers, DECERR, the
       tap window (SLVERR). In RDE, once 32 decisions in a row are below
       ``lock_enter``, a write of ``MSE_LEVELS`` executed at exactly
       ``E_n`` lowers ``lock_hold`` from 4 to 1, so that symbol ``n`` is
       the first to use it and LOCK follows at ``n`` = 2092. ``lock_hold``
       then returns to 4. Then in traffic: window SLVERR, forced restore,
       freeze, forced restore rejected, quiet, every window word read,
       window writes with read-back, a window write with ``wstrb`` = 0x3, a
       window read and write in one cycle, frozen traffic on written taps,
       release of freeze with a window read in the same cycle. Then forced
       LOCK at full rate, restarted by ``rst_n`` with edge 0 on each parity
       in turn: freeze executed at ``E_m + 1`` or ``E_m + 2`` after an
       admitted ``e(m)``, and a ``STATUS`` read and a window write to lane
       0's tap 4 (the word that ``e(m)`` writes last) executed together at
       one edge from ``E_m + 12`` to ``E_m + 20``, nine runs in all. With
       the input stopped, the same at ``C + 6``, ``C + 8`` and ``C + 10``
       after the freeze write. Then in frozen forced LOCK at full rate,
       window writes to word 2 of each lane and to ``b_1`` executed at each
       of the six phases of the slot grid (three for each parity of edge 0)
     - register contents and responses, every symbol, LOCK at the symbol
       whose copy first holds the new ``lock_hold``, mode held at LOCK
       while frozen, loss and restore after release, ``CMD.clear``. Quiet
       and OKAY exactly from ``E_m + 18`` and from ``C + 7``, each window
       word read back (the written value after OKAY, the value left by
       ``e(m)`` after SLVERR), and every symbol after each window write in
       traffic
     - 29,639
   * - ``resets``
     - ``rst_n`` alone for 3 cycles while frozen in LOCK with a sample
       captured at core edge 0, old snapshot words read through the window,
       new acquisition after release (the level phase, marked for restart
       by the freeze, starts again with an INIT at symbol 40, LOCK at
       1492); ``reg_rst_n``
       alone for 3 ``clk_reg`` cycles with a read in the first cycle after
       it; both together with a sample and an access in the first cycle
       after (LOCK at 2121). Then with ``CTRL.freeze`` held and the input
       stopped, 39 pulses of ``rst_n``, each followed by a ``STATUS`` read
       and a window write executed together at one edge from 0 to 12, to
       one of the words that the initial taps write at edge 9 (taps 5, 10
       and 15)
     - every symbol, ``STATUS``, snapshot words kept, live taps back to
       their initial values, configuration back to reset values. Quiet and
       OKAY exactly from edge 10, and each word read back (the written value
       after OKAY, zero after SLVERR)
     - 45,980
   * - ``reset_crossing``
     - ``reg_rst_n`` asserted at each of the eight ``clk`` cycles of a
       ``MODULUS`` write in LOCK, then ``rst_n`` asserted at each of 24
       cycles of a tap window access while frozen, new acquisition (LOCK at
       1228)
     - every symbol, ``MODULUS`` and ``CTRL`` at their reset values, quiet
       after each core reset
     - 21,416
   * - ``forced``
     - ``STEP`` = 0x070B_0C10. ``CTRL.force`` from LOCK with ``force_mode``
       BLIND, RDE, LOCK and TRIAL for about 60 symbols each from symbol
       2225, ``CMD.restore`` under force, release in TRIAL and LOCK at symbol
       2551. Then forced BLIND with ``MODULUS`` = 0xFFFF_FFFF from symbol
       2660, so that the scale reaches 512 and the dispersion sample, the
       CMA error, the outputs and the FFE taps saturate, and ``mu_cma`` = 0
       for 50 symbols. Then ``p_nom`` = 1, which takes the scale to 128, and
       forced LOCK with ``mu_dd`` = 31 and ``mu_dfe`` = 0, which saturates
       the DFE taps. Then the acquisition ``STEP``, ``MODULUS`` =
       0x0001_0EE8 and release in LOCK with ``CTRL.restore`` = 0: loss to
       BLIND at 3508 and a level phase that clips ``r`` at 64 (``g`` = 128,
       step offset +2). Then ``p_nom`` = 5456, forced LOCK and release: loss
       at 3723 and a level phase that sets ``g`` to 375 (step offset -1).
       Then ``rde_limit`` = 1 and a core reset: every level phase ends with
       an INIT at its symbol 79 that loads ``g`` (348, then 374) and an INIT
       of rule 6 on the next symbol (79 and 80, 160 and 161)
     - every symbol, ``STATUS`` in each forced mode and with
       ``restore_rejected``, ``MSE`` and ``MEASURE`` at both limits of the
       scale, and every FFE tap and then every DFE tap read through the
       window while frozen, the symbol that reads the spike tap between the
       two INITs (measurement spike, not ``64 * g``)
     - 26,313
