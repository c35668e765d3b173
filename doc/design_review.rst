Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. A second set of cases was worked through the plan
later. The level phase and the qualified lock entry (rows L1 to L11) were
reviewed from the requirements and the changed specification alone, before
the RTL was changed, by working through an input 6 dB below and 3 dB above
nominal, a fade during RDE, a loss of lock during freeze, restores, fall
backs, force and freeze inside a level phase, register writes and a reset in
a phase. The changes of release 1.1, the pipelined error generator and DFE
update and the spare cells and decap, were reviewed from the requirements
and the changed documents by working concrete cases through them, before the
layout. Rows L12 and L13 are faults of release 1.2 that the deep fade and
the early ray channel showed on the model and the RTL, and rows L14 to L17
faults and a weakness of the RTL that mended them, shown by slow changes of
level in LOCK, the deep fade at four lanes and the early ray channel on more
noise sequences. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Test names are runs of
the testbench (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``rst_n`` the update of the first errors needs history words for
       taps whose samples have not arrived. Those words hold random data at
       power-up or old samples after a reset in traffic, so taps take random
       steps and differ from the model from about the second symbol.
     - high
     - Each lane counts its samples since reset and uses zero for a sample
       that precedes them. The model does the same.
     - ``resets`` (restart over old SRAM contents), gate-level runs from
       random memory contents
   * - R2
     - A loss of lock before the first refresh restores zeros, and a refresh
       inside the unlock count copies taps already pulled by wrong decisions.
     - high
     - Snapshot at the first error after LOCK, refresh only with the MSE
       below the lock threshold and the unlock counter at zero, never in a
       restore trial, valid bit cleared by reset, fall back to BLIND without
       it.
     - ``loss_restore``, ``loss_blind``
   * - R3
     - Port B writes on every clock at full rate, so a tap window write right
       after freeze, a restore or the initial taps collide with updates read
       earlier, and a write that returned OKAY is lost.
     - high
     - Every other user of port B takes the place of one error. The window
       opens only when quiet, and a window access to word ``j`` is made while
       port A reads word ``j + 3``.
     - ``registers``
   * - R4
     - The east region held 12,700 of the 33,000 cells at about 75% density
       (84% in the reduced outline) while the lane band ran near 25%.
     - high
     - The register bank and the modulus estimator move to the east end of
       lane 3's middle band.
     - placement runs, floorplan check script; run 21 placed, routed and
       signed off the reduced outline
   * - R5
     - A one-slot copy in the staggered lane 3 takes port B from the last
       three writes of one error and the first three of the next, so each
       error reaches only half of lane 3.
     - medium
     - Actions use the six reads after the error's arrival edge in every
       lane and replace exactly one error everywhere, the DFE included.
     - ``loss_restore``, ``loss_blind``
   * - R6
     - With asynchronous assertion, ``reg_rst_n`` alone clears the register
       bank at any instant, and a core flop can capture a mixture of old and
       reset values.
     - medium
     - Both resets pass a synchronizer of their own clock for assertion and
       release, and every flop is reset through its D input.
     - ``reset_crossing``, sign-off timing
   * - R7
     - Sticky bits and counters on the gated ``clk_reg`` miss one-clock core
       events, and a one-``clk_reg`` command acts twice on ``clk`` logic.
     - medium
     - Events and counters live in the ``clk`` domain on an ungated clock,
       commands become one-clock pulses.
     - ``jitter`` (overflow), ``registers`` (CMD)
   * - R8
     - Whether a tap read carries an update depends on where idle slots fall,
       so a model fed with samples alone fails at the first gap.
     - medium
     - The rule is stated in clocks (a read issued at or after edge
       ``E_m + 15`` carries ``e(m)``, ``E_m + 14`` before release 1.1),
       and the model runs the FIFO and slot grid clock by clock.
     - ``acquire_high``, ``jitter``, the model's own tests
   * - R9
     - The ``clk`` tree is about 2.5 ns at the slow corner against about
       0.9 ns for a small ``clk_reg`` tree, so register bank paths into the
       core miss hold by about 1.3 ns.
     - medium
     - ``clk_reg``'s tree is built to ``clk``'s insertion delay, within
       0.2 ns at both corners, and the skew between them is reported.
     - ``scripts/clock_report.tcl``: mean ``clk_reg`` arrival minus mean
       ``clk`` arrival +0.047 ns at the slow corner and -0.002 ns at the fast
       one (run 20), -0.074 and -0.048 ns on the reduced outline (run 21);
       sign-off hold in both modes at both corners
   * - R10
     - At five lanes the macros and their gaps take 3,634 um of a 3,637 um
       core and leave no east region.
     - medium
     - The floorplan serves three or four lanes. Synthesis gave 68,093
       logic cells at four lanes and 58,191 at three (ABC buffers left out),
       both far above the estimate, so ``LANES`` is 3, the nearer of the
       two.
     - first synthesis record
   * - R11
     - Hold at the SRAM write-data pins at the slow corner is 0.95 to
       1.07 ns, not 0.85 ns, so about 208 bits are each about 0.2 ns short.
     - low
     - Plan with 1.05 ns and about 210 delay cells in the area.
     - sign-off hold at both corners: the SRAM pins meet hold with at least
       0.115 ns at the slow corner and 0.041 ns at the fast one (run 20,
       read again in run 22); the tree step inserted 428 hold buffers
   * - S1
     - Scaling the CMA constant and RDE radii by measured output power makes
       every gain a stable point. An input 6 dB low opens the eye at half
       scale, the slicer grid stays fixed, and RDE then shrinks the taps
       further, so the block never locks.
     - high
     - The scale is nominal over measured power, clipped to 0.5 to 2.0, so
       unit gain is the only stable point.
     - ``acquire_low``, ``acquire_high``, which lock within the
       specification's 10,000 symbols at 6 dB below and 3 dB above nominal
       with the level phase of P23, model test
       ``test_acquisition_at_three_db_above_nominal`` (seeds 0 to 699), and
       ``model/acquisition_spread.py`` over seeds 0 to 2,999 at each level
   * - S2
     - A spike in lane 0 leaves about two symbols of pre-cursor span. A
       half-amplitude echo one symbol early leaves a residue of 0.125 of a
       future symbol, 3.9 on an outer level, and the eye stays closed.
     - high
     - The initial spike is at tap ``4 * LANES`` (tap 12 of 18), which
       leaves six symbols of pre-cursor span and a residue of 0.5^7 of a
       future symbol (0.24 on an outer level). An RDE that runs out of
       ``rde_limit`` keeps its taps (row L13), so that the blind stage can
       take the time this channel needs. The acquisition runs include a
       pre-cursor echo of 0.020.
     - ``workload``, ``acquire_low``. The case itself is segment 1 of
       ``acquire_low`` and model test ``test_early_ray_locks_within_its_limit``
       (seeds 0 to 119 at three lanes and 0 to 47 at four), held to the limit that the
       specification gives this channel: a symbol in LOCK with the MSE below
       16 within 300,000 symbols of reset, which the RDE of row L13 meets.
       The nominal channel's 10,000 symbols stay a listed miss on it
       (segment 1 of ``acquire_low`` and model test
       ``test_acquisition_with_an_early_ray``). The Wiener solution of the
       span with its largest tap at the spike leaves an MSE of 7.45 at
       three lanes, against a ``lock_enter`` of 34
       (``test_the_span_can_equalize_the_early_ray``), so the blind stage's
       speed is what sets the time
   * - S3
     - RDE had no way out. A fade before lock leaves the block in RDE with
       wrong radii indefinitely.
     - high
     - RDE returns to BLIND with the initial taps when the dispersion rises
       above ``rde_exit``, and measures the level again when the level watch
       sees it move (row L12). When lock is not reached within
       ``rde_limit`` symbols RDE returns to BLIND with its taps (row L13).
     - ``rde_fade``
   * - S4
     - With resets on asynchronous clear pins, the clear-to-output arcs of
       the register bank into the core are not timed, so mode and step-size
       bits can clear just as core flops sample them.
     - high
     - Every flop is reset through its D input, so ordinary setup and hold
       checks cover assertion and release.
     - ``reset_crossing``, sign-off timing
   * - S5
     - A loss of lock during freeze either collides with window writes or
       overwrites the new taps after release, so writes that returned OKAY
       are lost.
     - high
     - Freeze holds the mode and its counters and starts no tap action, a
       forced restore during freeze is rejected, and the MSE and dispersion
       averages restart on release.
     - ``registers``
   * - P1
     - The reset value of ``rde_enter`` (1,536) lay below the dispersion
       floor of 1024-QAM at perfect equalization (about 1,704), so the block
       never left BLIND without a register write.
     - high
     - ``rde_enter`` resets to 2,000.
     - ``workload`` (reset values with the acquisition settings),
       ``registers`` (reset values)
   * - P2
     - With the step-size reset values the rounded update of the DD and DFE
       taps was zero unless the product exceeded 16,384, so there was no
       tracking after lock.
     - high
     - ``STEP`` resets to shifts of 16, 14, 11 and 8.
     - ``loss_restore``, ``workload``
   * - P3
     - A 64-symbol power average let the scale jitter by about 6% on
       1024-QAM, which held RDE near -25 dB of residual ISI against -46 dB
       with a fixed scale.
     - medium
     - The power average spans 1,024 symbols.
     - ``acquire_high``, the model's own runs
   * - P4
     - With three lanes the spike at tap ``3 * LANES`` multiplies the
       half-symbol sample, so acquisition starts from a closed eye.
     - high
     - The spike is at the even tap nearest the middle, on the on-time
       sample, and the sample order is stated in the specification.
     - ``workload``
   * - P5
     - With ``lock_enter`` at 36 and ``unlock_level`` at 48, an unequalized
       signal has an MSE of about 43, so it never counts towards loss of
       lock, and lock can be entered on a dip of the noise.
     - medium
     - LOCK is entered only after ``16 * lock_hold`` symbols in a row below
       ``lock_enter``, 64 at the reset value, one time constant of the MSE
       average. ``unlock_level`` resets to 34, equal to ``lock_enter`` and
       below the MSE of an output on the grid with wrong decisions, so a
       loss of lock that keeps the output on the grid counts.
     - ``lock_dip``, model test ``test_lock_entry_needs_a_run_of_symbols``;
       the 3 dB step and the deep fade in LOCK in ``loss_restore`` and
       ``loss_blind``, model test
       ``test_return_to_lock_after_a_change_of_level``
   * - P6
     - With only the decision units' flops in an inclusive region, the
       placer kept every other cell out of it, so their logic was packed
       at up to 76% just west of the region and global routing could not
       clear its horizontal overflow there.
     - high
     - The regions are removed after global placement, and the placer runs
       again from where the cells stand to spread them to the target
       density. A group holding the loops' whole logic cone spread it too
       far (-9.0 ns at placement) and was dropped.
     - run 08 (found), run 09
   * - P7
     - The flow read the functional SDC, whose case analysis holds
       ``scan_enable`` and ``test_mode`` constant, so repair left the scan
       enable (5,879 pins) unbuffered and shift paths got no hold repair.
     - high
     - The flow reads ``constraints/flow.sdc``, which leaves both inputs
       free. Sign-off holds them in each mode.
     - run 08 (found), run 09
   * - P8
     - In the feedback unit's split products, a tap of -32768 times a high
       digit of -4 does not fit the 18-bit high part. The old single sum
       came out right only because its 21-bit product wrapped.
     - low
     - The high parts are 19 bits wide in the carry-save pair sum.
     - bench (all runs), and a side-by-side simulation of the two units
   * - P9
     - With ``test_mode`` free in the flow's SDC, the reset bypass put
       ``rst_n`` on the path of every flop. Repair after the clock tree
       stalled on those paths (-2.03 ns, TNS -2,363 ns against -125 ns in
       the functional mode).
     - high
     - ``constraints/flow.sdc`` holds ``test_mode`` at 0.
     - run 09 (found), run 11
   * - P10
     - With ``test_mode`` held, nets whose value follows it are constant
       to repair. Synthesis merged the three tap banks' ``A_MEN`` into one
       1.5 mm net on an ``sg13g2_inv_1``, which misses the SRAM's slew limit
       (3.88 ns against 0.595 ns).
     - medium
     - Electrical repair with ``test_mode`` released before global routing
       passed over the net (run 12). After placement repair a script now puts
       an ``sg13g2_buf_4`` beside each SRAM pin of a net shared by several
       banks, and an ``sg13g2_buf_16`` at its driver.
     - runs 11 (found) and 12, run 14 (passes)
   * - P11
     - The clock tree step balanced ``clk_reg`` and placed the SRAM clock
       pins with placement parasitics, which overstate ``clk``'s long wires.
       After extraction ``clk_reg`` was 0.29 ns late and five SRAM pins were
       less than 0.3 ns ahead.
     - medium
     - Both targets are 0.25 ns lower in the clock tree step.
     - run 09 (found), run 11 (clock report passes)
   * - P12
     - The symbol counter of ``eq_events`` rippled its carry through 32
       bits, and at sign-off it was the worst path (-0.64 ns).
     - medium
     - The upper half takes its carry from a register set when the lower
       half becomes all ones (``symbols_low_full``). The count is unchanged
       in every cycle.
     - run 11 (found), runs 14 and 15; ``bench`` and ``mutants``
   * - P13
     - Setup repair strings ``rebuffer`` buffers in series and leaves their
       delay out of its own figures. It reported -0.15 ns on a placement
       whose worst path held 50 of them (-1.20 ns).
     - high
     - After each setup repair the flow removes every chain of three or more
       and finishes with sizing and pin swaps.
     - runs 11 and 13 (found), run 14
   * - P14
     - Synthesis optimized registers as if they started from reset. It
       merged the words of unpacked arrays, dropped registers with a
       constant next state and recoded ``window.win_lane`` one-hot, so the
       ``rtl`` check found registers without a partner and outputs that
       differed from the RTL.
     - medium
     - Unpacked arrays and flip-flops are mapped before synthesis.
     - run 11 (found), run 15
   * - P15
     - The clock tree builder left the registers behind the five clock
       gates 0.1 to 0.3 ns before the other ``clk`` registers, which the
       DFE's tap updates lost in setup.
     - medium
     - The clock tree step puts buffers ahead of each gate's clock pin until
       its registers reach the mean of all ``clk`` registers.
     - run 14 (found), run 16
   * - P16
     - Repair on sign-off's parasitics gives the nets it changes wire-load
       models, so the ECO stage read its result 0.26 to 0.29 ns better than
       sign-off did.
     - medium
     - The ECO stage keeps 0.3 ns of setup margin, a second round works on
       sign-off's parasitics of the first one's result, and sign-off judges
       each result.
     - runs 14 and 15 (found), runs 16 and 17
   * - P17
     - The clock tree builder hangs the clock gates on the SRAMs' tree,
       which shares only the clock port with the register tree. Paths from
       free registers into gated branches got no reconvergence credit, and
       the derates cost the DFE's tap updates 0.24 ns at sign-off.
     - medium
     - The clock tree step moves each gate onto the register tree, on the
       branch of the free register nearest to it.
     - run 17 (found), runs 18 to 20
   * - P18
     - The DFE's tap update runs two stages in a row close to the period
       (pair products into the scaled update, scaled update into the taps),
       and sizing on sign-off's parasitics left both short (run 17,
       -0.149 ns).
     - medium
     - Release 1.1 adds a register in each stage and reschedules the
       product units, so the taps still land at ``E_m + 8``. The feedback
       sum registers each unit's product apart, and each update stream's
       tap is selected a clock ahead. Release 1.0 clocked the registers at
       the end of each stage 0.2 to 0.3 ns late instead.
     - run 17 (found), runs 18 to 20 (skew), run 27 (placement and clock
       tree without skew), run 28
   * - P19
     - The tree can clock a capture register well before its launch
       register: after the tree of run 18, ``error_gen.err_q`` was 0.27 ns
       early against ``error_gen.part_low_q`` (-0.43 ns), and repair could
       not recover it.
     - medium
     - Release 1.1 registers ``e(n)`` at ``E_n + 6`` over two short stages
       and moves the lanes' broadcast one clock, within the 18 clocks
       allowed, and sums the square parts over both axes a stage earlier.
       Release 1.0 gave such registers a later clock after repair and in a
       third ECO round.
     - run 18 (found), runs 19 and 20 (skew), run 27, run 28
   * - P20
     - ECO sizing left a cell of the smallest drive (``sg13g2_a22oi_1``,
       the kit's only size) driving 120 um of wire to a buffer beside the
       register it fed, 0.47 ns with a slew of 0.53 ns. The round timed the
       changed nets by wire-load models, read +0.18 ns and left it; sign-off
       read -0.082 ns (run 20, ``r20_eco3``).
     - medium
     - The flow holds every net to 0.4 ns of slew in place of 0.6 ns
       (``constraints/flow.sdc``), so placement repair buffers such a net.
       Release 1.0 moved the buffer in a fourth ECO round instead.
     - run 20 (found and fixed by the round), run 27, run 28
   * - P21
     - On the reduced outline, after four ECO rounds, the clock of
       ``lane[2].unit.history_bank.macro/A_CLK`` led the ``clk`` registers'
       mean arrival by 0.813 ns at the slow corner, more than the 0.8 ns
       that the clock report allows; the third round's useful skew had
       widened the spread of the register arrivals (run 21, ``r21_eco4``).
     - medium
     - Release 1.1 has no useful skew on registers, which had widened the
       spread. Release 1.0 gave each such SRAM clock pin a buffer of its
       own in a fifth ECO round.
     - run 21 (found and fixed), run 22, run 28 (clock report)
   * - P22
     - The kit's antenna deck counts a gate as protected wherever a
       diffusion lies on its net, even where only a higher metal joins it,
       so it passes nets whose drivers are outside the block or inside an
       SRAM. A stricter copy of the deck finds one such net on the reduced
       outline: ``sample_valid`` runs 106 um on Metal3 from its west pin to
       a hold buffer, a cumulative ratio of 201.4 against the rule's 200.
       The base outline has none.
     - low
     - None in the layout: the ratio lies within the allowance of 220 that
       the sign-off command's closing notes give under the stricter deck.
       The project's strict antenna check lists it and fails above the
       allowance.
     - runs 22 and 23, ``make antenna_strict``
   * - P23
     - The feed-forward taps are spaced T/2, so their response above the
       signal band (0.6/T to 1/T at a roll-off of 0.2) sees no signal, is
       never adapted and keeps the gain of the initial spike. CMA, RDE and
       DD correct the gain in band only. At 3 dB above nominal the band edge
       is then distorted and the noise above the band is amplified by 1.41
       relative to the band, so RDE rests at an MSE of 40 to 50 against
       ``lock_enter`` 36. At 6 dB below nominal the same happens with a
       relative gain of 0.5, and acquisition is also four times slower.
     - high
     - A level phase measures the output power through a spike of 16384
       before any adaptation, and the INIT that ends it writes the spike at
       the gain for that level. The FFE's step shift moves with the same
       gain, because the tap update scales with the input power: with the
       spike alone corrected, RDE at 3 dB above nominal still rested at an
       MSE of about 42 (model runs). Tap leakage does not serve: at 2^-10
       and 2^-12 a symbol it pulled the gain down at nominal level, and
       weaker leakage rounds to zero in 16-bit taps.
     - ``acquire_low``, ``acquire_high``, model tests
       ``test_acquisition_by_input_level`` (nominal, 6 dB below and 3 dB
       above, with and without idle slots), ``test_level_phase_sets_the_spike``
   * - P24
     - An ECO round's buffer move stops with RSZ-0074 ("found route to 1
       pins, expected 2") on a two-pin net whose pins lie in one global
       routing cell of 7.2 um, such as a placement buffer 2.4 um from the
       gate that it drives (``net28562`` on the reduced outline of runs 21
       to 23). Such a net has no global route segment, and the move builds
       its tree from the global routes. The reduced outline has 16,064
       such nets.
     - medium
     - None in the flow. The round was run on that database with the
       unbuffer move left out (same stop), with the incremental global
       route closed before repair (same stop), with no global route open
       (a crash in the router's callback as the first cell is resized) and
       with those nets marked dont_touch (ODB-0373, as a move connects a pin
       to one of them). Every round after the first therefore sizes and
       swaps pins only, and so does the reduced outline's first round.
       In run 29 the base outline's first round stopped the same way on a
       three-pin net (``net25253``, "found route to 2 pins, expected 3"),
       driven by a placement buffer on the worst path. From then on the
       base outline's first round also sizes and swaps pins only.
     - run 24 (probes on the databases of run 23), run 29
   * - P25
     - ``test_mode`` runs from its port over the whole block unbuffered
       (207 loads, 1.05 pF), because the flow holds it by case analysis and
       repair passes over it. Its 1.8 to 2.2 ns edge reaches the gates that
       force the SRAM enables off in test mode, and STA carries it through
       them into the enable pins, which then exceed the SRAM's slew limit
       of 0.5952 ns (0.61 to 0.64 ns). The ECO rounds' electrical repair
       sees the pins but changes nothing, since the driver's own load is
       small.
     - medium
     - Release 1.1 builds a buffer tree on ``test_mode`` after global
       placement, by electrical repair with the case analysis lifted for
       that net alone (``flow/test_mode_tree.tcl``), and repair keeps a 50%
       margin on load, so no SRAM output comes near its limit. Release 1.0
       buffered ``test_mode`` at the SRAM gates in a fifth ECO round.
     - run 25 (found), run 27, run 28
   * - P26
     - With the useful skew taken out of the clock tree step, the
       pipelined DFE of release 1.1 still left the feedback sum 0.20 ns and
       the stepped tap update 0.14 ns short after the tree. The sum added
       eight partial products of both product units in one stage, and the
       update took its tap through the phase decode ahead of its
       subtraction.
     - medium
     - Each product unit's complex product is registered apart, and each
       update stream's tap is selected a clock ahead (commit 08e0875).
     - run 27 (found, ``p27``; +0.05 ns after the tree in ``p27b``)
   * - P27
     - The error generator's MSE sample added the six registered square
       parts in one stage: 0.045 ns short after the tree and 0.32 ns short
       on sign-off's parasitics of the routed base outline.
     - medium
     - The squarers' stage sums each part over both axes, so the sample
       adds three terms (commit 3631117). The sums are equal for every
       input tried in simulation.
     - run 28 (found), the next run of the whole flow
   * - P28
     - The DFE window's read data was 0.22 ns short on sign-off's
       parasitics of the routed base outline: the window's select register
       reached the 512 select loads through six small buffers at the
       fanout limit, and the word then crossed 1.6 ns of repeated wire.
     - medium
     - The feedback unit answers a window access a clock after it serves
       it, from a copy of the tap number taken at the serve (commit
       e905ea2). The window is open only while quiet, so the word read is
       the same.
     - run 28 (found), ``registers`` (window reads of the DFE taps), the
       next run of the whole flow
   * - P29
     - The clock tree step's repair reads placement parasitics, whose wire
       capacitance is 11% below sign-off's extraction on the routed base
       outline (median over 1,714 nets, ninetieth percentile 47% below).
       The tree step ended at +0.04 ns, and the routed design read -0.31 ns
       with 13 classes short. The worst path lost 0.56 ns, mostly at
       placement buffers of drive 1 with seven or eight loads.
     - high
     - Global-route parasitics read the extraction's worst slack within
       0.03 ns, and repair at global route took the base outline from -0.34
       to -0.243 ns in 293 s on four threads, so the flow now repairs there
       (``SKIP_INCREMENTAL_REPAIR`` = 0 in ``flow/route.mk``). Routed that
       way, the reduced outline met setup on every functional endpoint
       before any ECO round, and missed by 0.549 ns on one scan path, where
       the repair strung 50 ``rebuffer*`` buffers of drive 1 (6.6 ns) on
       a scan input 40 um from its driver, which kept the scan load off a
       critical net. Removing every chain of three or
       more after global routing, as after placement and the tree, read
       -3.16 and -3.29 ns on the incremental route's parasitics, and
       sizing did not move it (probes ``g30``, ``g30r``). That reading may
       overstate the loss: after removing the scan chain alone it read
       -2.70 ns where a fresh global route of the same database read
       -0.13 ns. The flow now removes, after
       global routing, only chains that end at scan inputs alone, and
       keeps each chain's head so that the scan load stays off the
       critical net (``flow/after_global_route.tcl``): the reduced
       outline's global-route parasitics then read -0.10 ns (probe
       ``g30r``). In run 30, with both changes and the RTL of P30, the
       routed designs read +0.003 and +0.117 ns on sign-off's parasitics
       before any ECO round (run 29: -0.31 and -0.09 ns). Bringing the
       flow's wire model to the extraction for the earlier stages is open.
     - run 29 (found, the probe of repair at global route, and its
       continuation through routing, ``grt29r``); probes ``g30``, ``g30r``
       on run 29's tree databases; run 30
   * - P30
     - Lane 1's scaled tap update (the resolve of the update product's
       carry-save halves and its shift by the step) missed by 0.213 ns at
       sign-off after two ECO rounds. The same stage had +0.716 and +0.312
       ns in lanes 0 and 2: it is about 45 gates deep, and in lane 1 its
       cells spread over 530 um (1,403 um of Manhattan path against 1,021
       and 878 um).
     - high
     - The add that resolves the carry-save halves is split over the two
       stages (commit adb4c5f). The product stage adds the low 12 bits and
       registers them with their carry, and the next stage adds the high 13
       bits with that carry before the shift. No edge moves and every
       output is the same clock for clock, which a Yosys SAT proof of the
       old and the new resolve and shift showed for every input and step,
       and each lane has 22 fewer flops. A probe synthesis of the two stages
       without wires (an estimate) gave 12 and 26 gates before and 18 and
       18 after. The product stage had at least +1.35 ns at run 29's
       sign-off and grows by an estimated 0.8 to 1.25 ns.

       Two other fixes were set aside. A register between the resolve and
       the shift moves the last port B write to ``E_n + 18``, which meets
       the requirements' 18 clocks only if the write edge itself counts,
       and it changes the quiet edges, the model, the cases and the
       specification. Keeping each lane's update logic together in
       placement was probed on run 29's netlist (probe ``p30``): the second
       global placement was made timing-driven (weights at overflows 0.19,
       0.15 and 0.11), and ``scan_enable`` was held by case analysis through
       global placement, since the unbuffered scan enable set the placer's
       worst slack at -80 ns and so flattened its net weights (-7 ns with
       it held). Lane 1's stage shortened from 1,467 to 1,065 um of
       Manhattan path but read -0.26 ns against +0.08 ns on placement
       parasitics before timing repair, the design as a whole had 861
       violating endpoints and -208.9 ns against 645 and -173.1 ns, and the
       second placement took 33 minutes against one, so neither change was
       kept.
     - run 29 (found); probe ``p30``; the function checks on commit
       adb4c5f (``design``, ``bench``, ``coverage``, ``mutants``, and
       ``gatesim`` on the synthesized netlist); run 30
   * - L1
     - On release of freeze the MSE and dispersion averages restarted from
       one symbol while the entry counter kept its count. In RDE with a
       closed eye (mean sample about 40), a first sample of 4 or less keeps
       the average below ``lock_enter`` for about 139 symbols, so LOCK
       follows and its snapshot overwrites the last-locked taps. A simulation
       of the average gave LOCK after 34 to 44% of releases.
     - high
     - The averages run on through freeze, and a frozen decision clears the
       entry counter.
     - ``registers`` (freeze and release in LOCK), model test
       ``test_level_phase_restarts``
   * - L2
     - Freeze inside a level phase left the sum undefined, and taps written
       through the window during the phase were measured in place of the
       spike and then overwritten by the phase's INIT.
     - medium
     - A level phase that sees a frozen symbol starts again with an INIT on
       release, and "Where requests meet" gives the outcome.
     - model test ``test_level_phase_restarts``
   * - L3
     - Force ended a level phase without a measurement, and its release in
       BLIND left the spike at a value never measured (at 6 dB below, 16384
       in place of about 32,700).
     - medium
     - The first unforced decision in BLIND after force takes INIT and
       starts a level phase.
     - ``forced``, model test ``test_level_phase_restarts``
   * - L4
     - A phase that measured through the previous spike could correct by
       2 at most, so a change from 6 dB below to 3 dB above was left at a
       spike of 16383 against 11599.
     - medium
     - Every INIT that starts a phase writes the measurement spike of 16384,
       so every phase measures at unit gain and reaches 8192 to 32767 at
       once.
     - model tests ``test_level_phase_sets_the_spike``,
       ``test_level_gain_clips``
   * - L5
     - A level phase that fell inside a fade set the gain for the fade, and
       BLIND had no route to a new measurement after the fade ended.
     - medium
     - ``rde_limit`` also bounds BLIND after a level phase, which then takes
       INIT and measures again, and the level watch measures again once the
       input departs from the measured level by more than 3 dB (row L12).
     - model tests ``test_level_phase_restarts``,
       ``test_level_watch_and_rde_run_out``
   * - L6
     - The acquisition target named no channel or configuration.
     - medium
     - The specification refers to the nominal channel and the acquisition
       configuration of the test cases, which the verification document
       gives.
     - ``acquire_low``, ``acquire_high``
   * - L7
     - The step offset table disagreed with its formula at three spike
       values, and the spike had no lower bound (with ``p_nom`` at 0 every
       phase halved it, down to a spike of 0 that the block never left).
     - low
     - The table is given by ``g`` alone, and the spike is ``64 * g`` with
       ``g`` from 128 to 512.
     - model test ``test_level_gain_clips``
   * - L8
     - Which end of a phase loads the gain was left open, and one reading
       loaded a value still being computed.
     - low
     - Only the INIT that ends a phase at symbol 79 loads ``g``.
     - model test ``test_level_phase_sets_the_spike``
   * - L9
     - "Applied in order" did not say that the first rule that holds
       decides, and the count-then-compare order of the entry counter was
       not given.
     - low
     - Both are stated, with the outcome for ``lock_hold`` at 0 and for
       limits below ``16 * lock_hold``.
     - model test ``test_lock_entry_needs_a_run_of_symbols``
   * - L10
     - The reset table, the signals between units and the widths of the
       level state were missing, and no signal carried the spike to the
       lanes.
     - low
     - Added to the specification: ``init_spike`` and ``step_offset`` from
       ``eq_modulus``, the decision flags from ``eq_mode_ctrl``, widths and
       reset values.
     - ``resets``, ``reset_crossing``
   * - L11
     - The lower end of the range has 0.24% of headroom on the tap word
       (spike 32,690 of 32,767 at 6 dB below).
     - low
     - None in the design. The specification states that this end has no
       margin for a main cursor below 1, and the range is 6 dB below to
       3 dB above as required.
     - ``acquire_low``
   * - L12
     - Release 1.2: a loss of lock declared inside a deep fade starts a
       level phase that measures the fade and sets ``g`` to 512, 6 dB high
       once the fade ends. On some noise sequences RDE then reaches LOCK at
       that gain, with an MSE of 15 to 27 that stays below
       ``unlock_level``, so no rule leaves it.
     - high
     - The level watch compares the input level of each block of 256
       symbols with the level of the last level phase, and a move of more
       than 3 dB measures again, in BLIND and RDE with an INIT and in LOCK
       as a loss of lock when the MSE is at ``lock_enter`` or above (row
       L14).
     - ``loss_blind`` (the deep fade with ``CTRL.restore`` = 0 on seeds 1,
       4 and 267), ``rde_fade`` (the watch in RDE and in LOCK), model tests
       ``test_first_lock_after_a_deep_fade_with_restore_clear`` (seeds 0 to
       299 at three and four lanes) and ``test_level_watch_and_rde_run_out``
   * - L13
     - Release 1.2: an RDE that ran out of ``rde_limit`` started again from
       the spike, so a channel on which RDE needs longer than
       ``rde_limit``, such as the early ray of row S2, never locked.
     - high
     - An RDE that runs out returns to BLIND with its taps, and BLIND
       starts again from the spike only when it runs out of ``rde_limit``
       itself. The level watch of row L12 takes over the new measurement
       after a fade that the run out used to give.
     - segment 1 of ``acquire_low``, ``loss_blind`` (an RDE at
       ``rde_limit`` 512), model tests
       ``test_early_ray_locks_within_its_limit`` and
       ``test_level_watch_and_rde_run_out``
   * - L14
     - The RTL after release 1.2: ``L_ref`` was the ``L`` of the last level
       phase, and in LOCK and TRIAL no phase runs, so a change of level
       that DD followed read as a fade. A fall of 3.6 dB over 38,000
       symbols in LOCK declared a loss with the MSE at 5, and with
       ``CTRL.restore`` set the restores, which measure nothing, left every
       later block moved: 70 losses in 20,500 symbols. With it clear the
       INIT started a level phase inside the change.
     - high
     - In LOCK the decision for the last symbol of each watch block with
       ``mse < lock_enter`` follows the level: ``W`` becomes ``L_ref``, and
       ``g``, and so the step offset, is computed from ``W``. A moved level
       in LOCK is a loss only with ``mse`` at ``lock_enter`` or above.
     - model tests ``test_a_change_of_level_that_dd_follows_keeps_lock``
       (nine changes at up to 0.5 dB per 1,000 symbols, seeds 0 to 3, both
       lane counts, ``CTRL.restore`` set and clear) and
       ``test_level_watch_and_rde_run_out``; segments 2 and 3 of
       ``acquire_high`` (a rise of 5.5 dB with ``CTRL.restore`` set and a
       fall of 4.5 dB with it clear, judged by the testbench)
   * - L15
     - The RTL after release 1.2: LOCK was entered once the MSE had stayed
       below ``lock_enter`` (34) for 64 symbols, and in RDE it hovers at 31
       to 40, so LOCK could start on taps from which DD raises the MSE
       above ``unlock_level`` (34) within about 200 symbols. With
       ``CTRL.restore`` clear the block then started again from the spike;
       with it set the snapshot taken at that entry failed its trial. Seen
       after the deep fade (seed 207 at four lanes) and on the early ray
       channel (seeds 42 and 52 at three lanes, no LOCK with the MSE below
       16 within 300,000 symbols). The MSE at the entry does not tell these
       entries from those that hold.
     - high
     - RDE that qualifies takes a snapshot and starts an entry trial: DD
       runs in TRIAL on the loss rule of LOCK, a trial that fails restores
       the taps of RDE and returns to RDE without a loss, and LOCK is
       reported after ``trial_limit`` symbols of DD without a loss. Every
       acquisition takes ``trial_limit`` symbols longer: the slowest of
       seeds 0 to 2,999 at 3 dB above nominal locks at 9,613 symbols, within
       the 10,000 of the specification (``model/acquisition_spread.py``).
     - model tests ``test_first_lock_after_a_deep_fade_with_restore_clear``
       (seeds 0 to 299 at both lane counts, the first LOCK held with the MSE
       below 16 a further 1,000 symbols on),
       ``test_early_ray_locks_within_its_limit`` (seeds 0 to 119 at three
       lanes, 0 to 47 at four), ``test_lock_entry_needs_a_run_of_symbols``,
       and ``test_acquisition_at_three_db_above_nominal``; the testbench's
       entry trial rule on every case with lock entry checks; segment 1 of
       ``acquire_low`` (an entry trial that fails and returns to RDE)
   * - L16
     - The RTL after release 1.2: after an INIT that starts a level phase,
       BLIND judged ``rde_enter`` on the dispersion average of the old
       taps and entered RDE about 14 symbols after the INIT, before CMA had
       adapted. At four lanes after the deep fade, RDE then stayed near an
       MSE of 40 for over 10,000 symbols on seeds 88 and 150 (model with
       the mends of rows L14 and L15, which move every noise sequence in
       time).
     - medium
     - Every INIT that starts a level phase sets the MSE and dispersion
       averages back to their reset values, so a new acquisition judges only
       its own taps, as after reset.
     - model test ``test_first_lock_after_a_deep_fade_with_restore_clear``
       at four lanes; every case with a fall back (``loss_blind``,
       ``rde_fade``, ``loss_restore``)
   * - L17
     - The FFE's response above the signal band keeps the gain of the spike
       that started the acquisition, since DD adapts it only as fast as the
       noise there drives it. After a rise of the level in LOCK it passes
       more noise: 3.5 to 6 dB up from 5 or 6 dB below nominal leave an MSE
       of 12 to 21 1,000 symbols on (model, seeds 0 to 3). DD follows a
       change at up to about 1 dB per 1,000 symbols.
     - medium
     - None in the design: a new acquisition would lose data on a change
       that DD follows. The specification gives the bounds that hold (MSE
       below 16 after a fall or a rise of up to 3 dB, below 24 after a rise
       of up to 6 dB ending at most 1 dB above nominal, at up to 0.5 dB per
       1,000 symbols); a larger or faster change is a loss of lock that
       returns as after a step.
     - model test ``test_a_change_of_level_that_dd_follows_keeps_lock``;
       segment 2 of ``acquire_high``
   * - S1
     - ``rst_n`` released with ``CTRL.freeze`` held. Quiet rose at edge 5
       while the initial taps were written at edges 4 to 9, so a ``STATUS``
       read from edge 6 on saw quiet, and a window write executed at edge 5
       or 6 got OKAY and was lost, because the lane took its data in a clock
       in which it loaded the INIT's write data. The interface said that a
       window write cannot meet the initial taps.
     - medium
     - Quiet cannot rise before the initial taps are written (edge 9), also
       with freeze held, and the lane takes the window data when it starts
       the port B access. The specification gives the edge, and the
       interface row holds again.
     - ``resets`` (a ``STATUS`` read and a window write at each edge from 0
       to 12 to each lane's word written at edge 9, both parities of edge
       0), model test ``test_quiet_after_reset_with_freeze_held``
   * - S2
     - Freeze just after an admitted ``e(m)``. Quiet rose at ``E_m + 16``,
       and the window judged an access by quiet one clock later than a
       ``STATUS`` read, so a window write executed at ``E_m + 16`` or six
       clocks after the freeze write got OKAY and a read at ``E_m + 17`` saw
       quiet, where the model gave SLVERR and clear. The specification fixed
       none of these edges, and every case waited for a poll of quiet. The
       margin to the last update was one clock, and with a drain one clock
       shorter a write was lost with OKAY.
     - medium
     - A ``STATUS`` read and a window access executed at edge X follow one
       rule and see quiet when X > C + 6, X > ``E_m + 17`` and X > 9. Quiet
       rises at ``E_m + 17``,
       the window judges a request by the level that a ``STATUS`` read at
       the same edge returns, and the model judges window accesses where it
       judges reads.
     - ``registers`` (a ``STATUS`` read and a window write at each edge
       from ``E_m + 12`` to ``E_m + 20``, both parities, and at ``C + 6``
       to ``C + 10``), model tests ``test_quiet_after_an_admitted_error``
       and ``test_quiet_after_freeze``
   * - S3
     - Window writes while frozen with samples flowing. The model made an
       FFE window write at its executing edge X and a DFE one at the next
       phase-2 edge, while the RTL makes the FFE write on port B from
       X + 4 and the DFE write from X + 2, so the next symbols differed. The
       specification gave neither edge, and the generator allowed window
       accesses only with the core idle.
     - low
     - The specification counts both edges from X, and the model schedules
       the writes at them. No RTL change.
     - ``registers`` (writes to every lane and to ``b_1`` at each of the
       six phases in frozen traffic, every symbol compared), model test
       ``test_window_write_edges``
   * - S4
     - ``rde_limit`` at 0 or 1. The INIT that ends a level phase at symbol
       79 is followed by the INIT of rule 6 at symbol 80, whose measurement
       spike reaches the first one's spike write, which then writes 16384
       in place of ``min(64 g, 32767)``. The specification said that two
       INITs are at least two symbols apart.
     - low
     - None in the design, because the second INIT writes every tap again,
       and RTL and model agree. The specification states the exception.
     - ``forced`` (``rde_limit`` 1 after a core reset), model test
       ``test_level_init_followed_by_init``
   * - T1
     - A metal-only change with a spare NAND as planned (its input cut from
       the tie net and put on the new net). Gates and ties are
       ``dont_touch``, and OpenROAD refuses both steps (ODB-0370 on the
       disconnect, ODB-0369 on the connect).
     - high
     - ``flow/metal_eco.tcl`` clears ``dont_touch`` on each gate that the
       change's list of spent roles names, before the change, and sets it
       again after it. Ties keep it. A gate used but not listed stops the
       change in OpenROAD (ODB-0370).
     - metal-only trial on run 28's reduced_eco2 (``spare_139_buf``,
       ``inv0`` and ``inv1`` rewired and routed)
   * - T2
     - A metal-only change uses one cell, and the whole group stops
       counting. With ``spare_046_nand`` in use, 94 flops of run 27's base
       had no other group within 150 um, so ``make signoff``, which runs
       ``spare_check`` on the final variant, fails on the first metal-only
       change.
     - high
     - The check takes the list of spent roles (``--spent``), reports them
       and the flops that have only such groups within 150 um, and does not
       fail on them. It fails on a use that the list leaves out, on a
       listed role not in use and on a flop with no group within 150 um that
       is whole apart from its listed roles. Passing the list from the
       metal-only target is open.
     - ``test_spare_distance.py``: ``test_spent_role_without_list_fails``,
       ``test_spent_role_on_list_passes``,
       ``test_role_spent_other_than_listed_fails``,
       ``test_spent_group_with_a_fault_fails``,
       ``test_flop_beyond_every_group_fails_with_list``
   * - T3
     - A new register must be on its neighbours' clock. In run 27, 74
       ``clk_reg`` flops had a ``clk`` group nearest, and 63 base flops had
       no group on their own clock within 150 um (worst 251.6 um), yet
       ``spare_check`` passed. Moving a spare flop to the other clock breaks
       the fanout limit, the chain's single clock and shift hold, and the
       same holds for a register behind a clock gate.
     - medium
     - The check measures each flop to the nearest whole group on its own
       clock port, traced through buffers and clock gates (63 base and 51
       reduced flops fail on run 27's DEFs). ``flow/spares.tcl`` puts the
       main lattice on ``clk`` and adds one on ``clk_reg`` over the register
       bank (16 base and 10 reduced groups). A gated register uses a flop on
       the gate's free clock with the enable built into ``D`` through the
       group's mux.
     - ``test_group_on_the_other_clock_does_not_count``,
       ``test_group_on_the_same_clock_passes``; trial on run 27's placed
       databases (worst 116.2 and 115.9 um after detailed placement)
   * - T4
     - A group whose flop cannot serve counts as whole: ``CLK`` and ``SCE``
       open, or ``RESET_B`` on a ``tielo``, all passed.
     - medium
     - The check requires the flop's ``CLK`` to reach a port that clocks
       functional flops, ``SCE`` to reach their scan enable port,
       ``RESET_B`` on a ``tiehi``, ``D`` and every gate input on a
       ``tielo``, and ``Q`` open or on a chain.
     - ``test_spare_flop_that_cannot_serve_fails`` (open ``CLK``, open
       ``SCE``, ``SCE`` on a tie, ``RESET_B`` low, ``D`` high, ``Q`` on a
       gate), ``test_flop_without_clock_port_fails``
   * - T5
     - Hold on a short new path (a flop, a spare NAND, the spare flop): about
       0.26 ns of slack at the fast corner with an ideal clock, against 0.05
       ns of uncertainty, the derates and 0.21 ns of leaf skew in the tail.
       The group's cells add at most 0.034 ns.
     - medium
     - Each group has an ``sg13g2_dlygate4sd3_1`` with its own tie. The group
       is 32.64 um wide, and the pitch is derived again. Before routing, the
       metal-only procedure times the worst hold path through each changed
       net at the fast corner, on sign-off's parasitics with each changed net
       estimated from its pins, and stops on a miss or on a changed net
       without a constrained path.
     - ``test_missing_cell_fails`` (no delay cell); metal-only trial on run
       28's reduced_eco2 (worst +0.148 ns, estimate; a load driven from a
       tied input stopped the change); sign-off hold of the first metal-only
       variant open
   * - T6
     - Antenna on a new long net. The procedure had no antenna step, and
       diodes change base layers.
     - medium
     - After routing the procedure runs ``check_antennas``, and on a
       violation ``repair_antennas -jumper_only``, ``detailed_route`` and
       ``check_antennas`` again, and stops on any violation left. The
       installed OpenROAD inserts no jumper on a database routed in detail,
       so any violation after routing rules the change out. ``make
       antenna_strict`` runs on the variant's GDS, and ``make
       metal_eco_base_layers`` holds every layer up to Cont.
     - metal-only trial on run 28's reduced_eco2 (0 violations, antenna
       strict 0 items, base layers unchanged); the trial's result with the
       ratio cut to a tenth (3,271 violations, no jumper inserted); a repair
       by jumpers open
   * - T7
     - The requirements make every requested change an ECO with its own
       script, patch, variant and sign-off configuration, while the plan
       typed commands on the routed database. The router also moves
       neighbouring nets and clock trunks.
     - medium
     - ``make metal_eco METAL_ECO=DIR`` runs ``flow/metal_eco.tcl`` on
       ``6_final.odb`` of ``FINAL_VARIANT`` and completes the variant
       ``FINAL_VARIANT_NAME`` with ``do-6_report do-gds``, and
       ``metal_eco_spare_check`` and ``metal_eco_base_layers`` check it. The
       ``[frozen]`` configuration and the target's place in ``make signoff``
       come with the first change.
     - metal-only trial on run 28's reduced_eco2 (63 min on two threads, 285
       nets routed differently, 41 of them neither changed nor on an SRAM);
       configuration and ``make signoff`` open
   * - T8
     - Margin of the 150 um rule. Run 27 moved spare cells by up to 36 um
       and two ties 16.8 um more, against 10 um allowed, and ``spare_check``
       ran only at the end of ``make signoff``.
     - medium
     - Gates and ties are placed ``FIRM`` as they are created, so no
       legalization moves them. The flop stays movable, with 25 um allowed
       (20.6 um measured), so the pitch is at most 97.34 um. CI runs the
       check on the globally placed DEF.
     - trial on run 27's placed databases (``check_placement`` passed, no
       gate or tie moved); ``scripts/ci_flow.sh``; distances after the tree
       and routing open until the next run
   * - T9
     - An ECO round stops when repair sizes a spare flop, which the plan
       allows.
     - low
     - ``flow/eco.tcl`` counts a spare flop as kept while it is an
       ``sg13g2_sdfrbpq`` of any drive. Every other spare keeps its cell.
     - the check alone on a copy of run 27's placed database (a resized
       flop kept, a swapped NAND fails); a whole ECO round not run
   * - T10
     - The amount of decap (44.5% of the core) is not derived, and run 27's
       detailed routing took twice the CPU time.
     - low
     - The physical design document (Decap) bounds the amount from run
       30's power. The decap gives 4.48 nF (base) and 3.73 nF (reduced),
       about half of what the usual rule of ten times the switched
       capacitance asks (7.86 and 7.68 nF), all estimates. It already fills
       nearly every free site, so the flow keeps filling every free gap.
       The tap bank rows hold none. Whether the amount holds the supply
       needs a dynamic analysis with the top level's grid and package,
       which the project does not run, and the decap's share of the routing
       time is not measured.
     - run 29's ``base_eco2`` and ``reduced_eco2``, again on run 30's
       (``scripts/decap_estimate.py``); dynamic droop and routing share
       open
   * - T11
     - The run 27 record named only the DRC deck as not run.
     - low
     - The record lists LVS, equivalence, static IR, sign-off timing and DRC
       as not run on a database with spares or decap. Run 30's whole
       sign-off runs on the finished variants of both outlines, with spares
       and decap, passed all five.
     - run 30 (``make signoff`` on both outlines)
   * - T12
     - The scan table gave run 05's chain lengths, and the group size was
       given as height by width.
     - low
     - The scan table gives run 27's lengths with the spare flops of each
       chain, and the group is given as 32.64 um wide and 11.34 um high.
     - none, a document change
   * - T13
     - Test patterns and resets after a spare flop is used. Capture at its
       bit and in the changed cone change, and 2,822 nets already carry 8
       loads, the fanout limit.
     - low
     - The document says that chain order and length stay, that patterns and
       the scan simulation's expected data come from the changed netlist, and
       that a reset or enable is tapped from a net with fewer than 8 loads or
       through the group's buffer.
     - open (``make scan_sim`` and sign-off's fanout check on the first
       metal-only variant)
