"""Bit-exact, clock-by-clock reference model of Rudbeckia-EQ."""

BLIND, RDE, LOCK, TRIAL = 0, 1, 2, 3
MODE_NAMES = ("BLIND", "RDE", "LOCK", "TRIAL")

UPDATE, SNAPSHOT, RESTORE, INIT = 0, 1, 2, 3
ACTION_NAMES = ("UPDATE", "SNAPSHOT", "RESTORE", "INIT")

OKAY, SLVERR, DECERR = 0, 2, 3

# per-symbol events, by edge: E - 5, E, E + 1, E + 5, E + 6
HOLD_DFE, OUTPUT, COPY_CONFIG, DECIDE, HOLD_STATUS = 0, 1, 2, 3, 4

CTRL, CMD, STEP, DISP, MSE_LEVELS, COUNTS, LIMITS, MODULUS = (
    0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C)
STATUS, MSE, MEASURE, SYMBOLS, EVENTS, PARAM = (
    0x020, 0x024, 0x028, 0x02C, 0x030, 0x034)
TAP_BASE, SNAP_BASE, DFE_BASE, DFE_SNAP_BASE = 0x400, 0x500, 0x600, 0x640

REG_RESET = {
    CTRL: 0x0000_0010,
    STEP: 0x080B_0C10,
    DISP: 0x1000_07D0,
    MSE_LEVELS: 0x0022_4022,
    COUNTS: 0x0200_0100,
    LIMITS: 0x1000_4000,
    MODULUS: 0x0AA8_0EE8,
}

REG_WRITABLE = {
    CTRL: 0x0000_001F,
    STEP: 0x1F1F_1F1F,
    DISP: 0xFFFF_FFFF,
    MSE_LEVELS: 0x0FFF_FFFF,
    COUNTS: 0xFFFF_FFFF,
    LIMITS: 0xFFFF_FFFF,
    MODULUS: 0xFFFF_FFFF,
}

MSE_RESET = 4095
DISP_RESET = 65535
SCALE_RESET = 256
SPIKE_RESET = 16384
GAIN_RESET = 256
DFE_TAPS = 8

# level phase, counted in symbols of BLIND after the INIT that starts it
LEVEL_FIRST, LEVEL_LAST, LEVEL_INIT = 8, 71, 79

# level watch: blocks of 256 symbols, judged against the level of the last level phase or of the last
# block that LOCK followed; g follows from the decision FOLLOW_DELAY symbols after that block's last
WATCH_BLOCK, WATCH_SHIFT, FOLLOW_DELAY = 256, 8, 8


def isqrt(value):
    root = 0
    bit = 1 << 20
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


# step shift for the input level, by the table of the specification: 2 log2(256 / g)
# rounded, where the spike is 64 g
GAIN_BOUNDS = (431, 305, 216, 153)


def step_offset(gain):
    return sum(1 for bound in GAIN_BOUNDS if gain < bound) - 2


def level_gain(power, p_nom):
    ratio = min(max((256 * p_nom) // max(power, 1), 64), 1024)
    return isqrt(256 * ratio)


def level_moved(level, reference):
    """A watch block's level more than twice or less than half the level of the last level phase."""
    return level > 2 * reference or 2 * level < reference


def level_spike(gain):
    return min(64 * gain, 32767)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_complex(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re,
            im - 0x10000 if im & 0x8000 else im)


class Config:
    """Per-symbol copy of the configuration registers."""

    def __init__(self, regs):
        ctrl = regs[CTRL]
        self.freeze = ctrl & 1
        self.force = (ctrl >> 1) & 1
        self.force_mode = (ctrl >> 2) & 3
        self.restore = (ctrl >> 4) & 1
        step = regs[STEP]
        self.mu = (step & 0x1F, (step >> 8) & 0x1F, (step >> 16) & 0x1F,
                   (step >> 16) & 0x1F)
        self.mu_dfe = (step >> 24) & 0x1F
        self.rde_enter = regs[DISP] & 0xFFFF
        self.rde_exit = regs[DISP] >> 16
        self.lock_enter = regs[MSE_LEVELS] & 0xFFF
        self.lock_hold = (regs[MSE_LEVELS] >> 12) & 0xF
        self.unlock_level = (regs[MSE_LEVELS] >> 16) & 0xFFF
        self.unlock_count = regs[COUNTS] & 0xFFFF
        self.trial_limit = regs[COUNTS] >> 16
        self.rde_limit = regs[LIMITS] & 0xFFFF
        self.snap_interval = regs[LIMITS] >> 16
        self.modulus = regs[MODULUS] & 0xFFFF
        self.p_nom = regs[MODULUS] >> 16


class Symbol:
    __slots__ = ("n", "P", "E", "fi", "fq", "b", "cfg", "y", "d", "h",
                 "mode")

    def __init__(self, n, P, lanes):
        self.n = n
        self.P = P
        self.E = P + 12 + lanes
        self.fi = 0
        self.fq = 0
        self.b = None
        self.cfg = None
        self.y = None
        self.d = None
        self.h = None
        self.mode = None


class Action:
    __slots__ = ("kind", "m", "err", "mu", "dfe", "mu_dfe")

    def __init__(self, kind, m, err=(0, 0), mu=0, dfe=False, mu_dfe=0):
        self.kind = kind
        self.m = m
        self.err = err
        self.mu = mu
        self.dfe = dfe
        self.mu_dfe = mu_dfe


class Core:
    """Everything on clk behind the rst_n synchronizer."""

    def __init__(self, lanes, trace=None):
        self.lanes = lanes
        self.taps = 6 * lanes
        self.trace = trace
        self.live = [[(0, 0)] * 6 for _ in range(lanes)]
        self.snap = [[(0, 0)] * 6 for _ in range(lanes)]
        self.in_reset = True
        self.edge = None
        self.notes = []
        self.started = False
        self.reset_state(None)

    def initial_tap(self, k):
        return (self.init_spike, 0) if k == 4 * self.lanes else (0, 0)

    # clears everything that rst_n clears; SRAM contents stay
    def reset_state(self, regs):
        self.input_reg = None
        self.fifo = []
        self.samples = []
        self.symbols = {}
        self.slot_at = {}
        self.next_n = 0
        self.events = {}
        self.writes = {}
        self.actions = {}
        self.dfe_actions = {}
        self.action = None
        self.action_end = None
        self.b = [(0, 0)] * DFE_TAPS
        self.b_snap = [(0, 0)] * DFE_TAPS
        self.decisions = []
        self.mode = BLIND
        self.rde_count = 0
        self.entry_count = 0
        self.level_count = 0
        self.level_acc = 0
        self.gain = GAIN_RESET
        self.gain_next = GAIN_RESET
        self.gain_follow = None
        self.level_next = 0
        self.level_ref = 0
        self.level_armed = False
        self.watch_acc = 0
        self.init_spike = SPIKE_RESET
        self.restart = False
        self.unlock_count = 0
        self.trial_count = 0
        self.entry_trial = False
        self.snap_count = 0
        self.snap_pending = False
        self.snap_valid = False
        self.skip_until = None
        self.restore_pending = None
        self.clear_pending = None
        p_nom = (regs[MODULUS] >> 16) if regs else REG_RESET[MODULUS] >> 16
        self.pwr_acc = (p_nom << 10) & 0x3FFFFFF
        self.scale = SCALE_RESET
        self.scale_next = None
        self.mse_acc = MSE_RESET << 6
        self.disp_acc = DISP_RESET << 6
        self.status_mode = BLIND
        self.status_mse = MSE_RESET
        self.held = dict(mse=MSE_RESET, scale=SCALE_RESET, disp=DISP_RESET, power=p_nom)
        self.dfe_window = []
        self.overflow = False
        self.restore_rejected = False
        self.losses = 0
        self.drops = 0
        self.symbol_count = 0
        self.last_write = 0
        self.freeze_since = None

    def sample(self, index):
        if index < 0:
            return (0, 0)
        return self.samples[index]

    def schedule(self, edge, kind, n):
        self.events.setdefault(edge, []).append((kind, n))

    def log(self, text):
        if self.trace is not None:
            self.trace(self.edge, text)

    def step(self, reset, pin_sample, regs, outputs):
        """One clk edge. pin_sample is (i, q) or None, as sampled at this edge."""
        if reset:
            if not self.in_reset:
                # writes driven by flops loaded before the first reset edge still land
                for bank, lane, word, value in self.writes.get(self.edge + 1, ()):
                    self.write_word(bank, lane, word, value)
            self.in_reset = True
            self.edge = None
            self.reset_state(regs)
            return
        if self.in_reset:
            self.in_reset = False
            if self.started:
                self.notes.append((None, "reset"))
            self.started = True
            self.edge = -1
            self.actions[1] = Action(INIT, None)
            self.last_write = 9
        self.edge += 1
        c = self.edge

        # command pulses
        if self.clear_pending is not None and c >= self.clear_pending + 1:
            self.overflow = False
            self.restore_rejected = False
            self.losses = 0
            self.drops = 0
            self.symbol_count = 0
            self.clear_pending = None

        # port B writes
        for bank, lane, word, value in self.writes.pop(c, ()):
            self.write_word(bank, lane, word, value)

        # dfe taps, one clock ahead of the lanes
        if c in self.dfe_actions:
            self.dfe_action(self.dfe_actions.pop(c))

        # action window of the lanes
        if c in self.actions:
            self.action = self.actions.pop(c)
            self.action_end = c + 5
            self.log("%s reads of e(%s) start" % (ACTION_NAMES[self.action.kind],
                                                "reset" if self.action.m is None else self.action.m))

        # port A reads
        for lane in range(self.lanes):
            j = (c - 1 - lane) % 6
            self.read_tap(c, lane, j)
        if self.action is not None and c == self.action_end:
            self.action = None

        # slot grid and input fifo
        if c >= 6 and c % 6 == 0 and len(self.fifo) >= 2:
            self.start_slot(c)
        if self.input_reg is not None:
            if len(self.fifo) >= 4:
                self.overflow = True
                self.drops = min(self.drops + 1, 0xFFFF)
                self.notes.append((self.next_n, "overflow"))
                self.log("overflow, sample dropped")
            else:
                self.fifo.append(self.input_reg)
        self.input_reg = pin_sample

        # dfe taps written through the window
        if self.dfe_window and c % 6 == (2 + self.lanes) % 6:
            waiting = []
            for first, snapshot, key, value in self.dfe_window:
                if c < first:
                    waiting.append((first, snapshot, key, value))
                elif snapshot:
                    self.b_snap[key] = value
                else:
                    self.b[key] = value
            self.dfe_window = waiting

        # status of the previous decision first, so that y(n) carries it
        for kind, n in sorted(self.events.pop(c, ()), key=lambda event: event[0] != HOLD_STATUS):
            if kind == HOLD_STATUS:
                self.status_mode, self.status_mse, self.held = n
                continue
            symbol = self.symbols[n]
            if kind == HOLD_DFE:
                symbol.b = list(self.b)
            elif kind == OUTPUT:
                self.finish_symbol(symbol, outputs)
            elif kind == COPY_CONFIG:
                symbol.cfg = Config(regs)
            else:
                self.decide(symbol)
                del self.symbols[n]
                self.slot_at.pop(symbol.P, None)

    def write_word(self, bank, lane, word, value):
        if bank == 0:
            self.live[lane][word] = value
        else:
            self.snap[lane][word] = value

    def dfe_action(self, action):
        kind = action.kind
        if kind == UPDATE:
            if not action.dfe:
                return
            ei, eq = action.err
            m = action.m
            for k in range(1, DFE_TAPS + 1):
                di, dq = self.decisions[m - k] if m - k >= 0 else (0, 0)
                bi, bq = self.b[k - 1]
                self.b[k - 1] = (sat(bi - rnd(ei * di + eq * dq, action.mu_dfe), 16),
                                 sat(bq - rnd(eq * di - ei * dq, action.mu_dfe), 16))
        elif kind == SNAPSHOT:
            self.b_snap = list(self.b)
        elif kind == RESTORE:
            self.b = list(self.b_snap)
        elif action.m is not None:
            self.b = [(0, 0)] * DFE_TAPS

    def read_tap(self, c, lane, j):
        action = self.action
        k = 6 * lane + j
        if action is not None and action.kind == RESTORE:
            value = self.snap[lane][j]
        else:
            value = self.live[lane][j]

        slot = self.slot_at.get(c - 1 - lane - j)
        if slot is not None:
            xi, xq = self.sample(2 * slot.n + 1 - k)
            wi, wq = value
            slot.fi += wi * xi - wq * xq
            slot.fq += wi * xq + wq * xi
        if lane == 0 and self.trace is not None:
            self.log("lane 0 read tap %d = %d %+dj%s%s" % (
                j, value[0], value[1],
                "" if slot is None else " for symbol %d" % slot.n,
                "" if action is None else " %s" % ACTION_NAMES[action.kind]))

        if action is None:
            return
        kind = action.kind
        if kind == UPDATE:
            ei, eq = action.err
            xi, xq = self.sample(2 * action.m + 1 - k)
            new = (sat(value[0] + rnd(ei * xi + eq * xq, action.mu), 16),
                   sat(value[1] + rnd(eq * xi - ei * xq, action.mu), 16))
            self.writes.setdefault(c + 3, []).append((0, lane, j, new))
        elif kind == SNAPSHOT:
            self.writes.setdefault(c + 3, []).append((1, lane, j, value))
        elif kind == RESTORE:
            self.writes.setdefault(c + 3, []).append((0, lane, j, value))
        else:
            self.writes.setdefault(c + 3, []).append((0, lane, j, self.initial_tap(k)))

    def start_slot(self, c):
        n = self.next_n
        self.next_n += 1
        self.samples.append(self.fifo.pop(0))
        self.samples.append(self.fifo.pop(0))
        symbol = Symbol(n, c, self.lanes)
        self.symbols[n] = symbol
        self.slot_at[c] = symbol
        self.schedule(symbol.E - 5, HOLD_DFE, n)
        self.schedule(symbol.E, OUTPUT, n)
        self.schedule(symbol.E + 1, COPY_CONFIG, n)
        self.schedule(symbol.E + 5, DECIDE, n)
        self.log("P_%d, slot starts" % n)

    def finish_symbol(self, symbol, outputs):
        gi = gq = 0
        n = symbol.n
        for k in range(1, DFE_TAPS + 1):
            if n - k < 0:
                break
            bi, bq = symbol.b[k - 1]
            di, dq = self.decisions[n - k]
            gi += bi * di - bq * dq
            gq += bi * dq + bq * di
        yi = sat(rnd(symbol.fi - 8 * gi, 12), 12)
        yq = sat(rnd(symbol.fq - 8 * gq, 12), 12)
        hi = min(max(yi >> 6, -16), 15)
        hq = min(max(yq >> 6, -16), 15)
        symbol.y = (yi, yq)
        symbol.h = (hi, hq)
        symbol.d = (2 * hi + 1, 2 * hq + 1)
        symbol.mode = self.mode
        self.decisions.append(symbol.d)
        self.symbol_count = (self.symbol_count + 1) & 0xFFFFFFFF
        outputs.append(dict(n=n, y=symbol.y, h=symbol.h, mode=self.mode,
                            status_mode=self.status_mode, status_mse=self.status_mse))
        self.log("E_%d, y = %d %+dj, mode %s" % (n, yi, yq, MODE_NAMES[self.mode]))

    def errors(self, symbol, cfg):
        yi, yq = symbol.y
        di, dq = symbol.d
        q = (yi * yi + yq * yq) >> 8
        r_cma = (cfg.modulus * self.scale) >> 8
        r_rde = (4 * (di * di + dq * dq) * self.scale) >> 8
        e_cma = (sat(rnd(yi * (r_cma - q), 12), 14), sat(rnd(yq * (r_cma - q), 12), 14))
        e_rde = (sat(rnd(yi * (r_rde - q), 12), 14), sat(rnd(yq * (r_rde - q), 12), 14))
        e_dd = (32 * di - yi, 32 * dq - yq)
        return q, r_cma, (e_cma, e_rde, e_dd, e_dd)

    def decide(self, symbol):
        cfg = symbol.cfg
        n = symbol.n
        if self.scale_next is not None and n >= self.scale_next[1]:
            self.scale = self.scale_next[0]
            self.scale_next = None
        if self.gain_follow is not None and n >= self.gain_follow[1]:
            self.gain = self.gain_follow[0]
            self.gain_follow = None
        q, r_cma, errs = self.errors(symbol, cfg)

        # statistics
        ei, eq = errs[LOCK]
        m = min((ei * ei + eq * eq) >> 4, 4095)
        v = min(abs(r_cma - q), 65535)
        self.mse_acc = (self.mse_acc + m - (self.mse_acc >> 6)) & 0x3FFFF
        self.disp_acc = (self.disp_acc + v - (self.disp_acc >> 6)) & 0x3FFFFF
        mse = self.mse_acc >> 6
        disp = self.disp_acc >> 6

        # modulus estimator
        self.pwr_acc = (self.pwr_acc + q - (self.pwr_acc >> 10)) & 0x3FFFFFF
        if n % 64 == 63:
            power = self.pwr_acc >> 10
            scale = min(max((256 * cfg.p_nom) // max(power, 1), 128), 512)
            self.scale_next = (scale, n + 16)

        # level watch on the on-time input sample of the symbol
        xi, xq = self.sample(2 * n + 1)
        self.watch_acc += (xi * xi + xq * xq) >> 4
        moved = False
        level = None
        if n % WATCH_BLOCK == WATCH_BLOCK - 1:
            if self.level_armed:
                level = self.watch_acc >> WATCH_SHIFT
                moved = level_moved(level, self.level_ref)
            self.watch_acc = 0

        kind, err_mode = self.transition(symbol, cfg, mse, disp, q, moved, level)

        # skip rule after RESTORE or INIT
        if kind == UPDATE and self.skip_until is not None and symbol.P + 1 < self.skip_until:
            kind = None
        if kind is None:
            action = None
        elif kind == UPDATE:
            mu = min(max(cfg.mu[err_mode] + step_offset(self.gain), 0), 31)
            action = Action(UPDATE, n, errs[err_mode], mu, err_mode >= LOCK, cfg.mu_dfe)
        else:
            action = Action(kind, n)
            if kind in (RESTORE, INIT):
                self.skip_until = symbol.E + 15
            if kind == SNAPSHOT:
                self.snap_valid = True
        if action is not None:
            self.dfe_actions[symbol.E + 8] = action
            self.actions[symbol.E + 9] = action
            self.last_write = symbol.E + 17
        if kind not in (None, UPDATE):
            self.notes.append((n, ACTION_NAMES[kind]))
        if self.mode != symbol.mode:
            self.notes.append((n, "%s>%s" % (MODE_NAMES[symbol.mode], MODE_NAMES[self.mode])))
        held = dict(mse=mse, scale=self.scale, disp=disp, power=self.pwr_acc >> 10)
        self.schedule(symbol.E + 6, HOLD_STATUS, (self.mode, mse, held))
        self.log("decision %d: %s, next mode %s, mse %d, disp %d%s" % (
            n, "skip" if kind is None else ACTION_NAMES[kind], MODE_NAMES[self.mode], mse, disp,
            " e = %d %+dj mu %d" % (action.err + (action.mu,)) if kind == UPDATE else ""))

    def transition(self, symbol, cfg, mse, disp, q, moved=False, level=None):
        """Mode rules in order. Returns (action or None, mode of the admitted error). level is the watch
        block's W at a judged block end, else None."""
        mode = self.mode
        restore = self.restore_pending is not None and self.restore_pending + 1 <= symbol.E
        if cfg.freeze:
            self.entry_count = 0
            if mode == BLIND and self.level_count is not None:
                self.restart = True
            if restore:
                self.restore_pending = None
                self.restore_rejected = True
            return None, mode

        if restore:
            self.restore_pending = None
            if not cfg.force and self.snap_valid:
                self.enter(TRIAL)
                self.trial_count = 0
                self.entry_trial = False
                self.restart = False
                return RESTORE, mode
            self.restore_rejected = True

        if cfg.force:
            self.enter(cfg.force_mode)
            self.level_count = None
            self.restart = True
            self.entry_count = 0
            self.unlock_count = 0
            self.trial_count = 0
            self.entry_trial = False
            self.rde_count = 0
            self.snap_count = 0
            return UPDATE, cfg.force_mode

        if self.restart:
            self.restart = False
            if mode == BLIND:
                self.fall_back()
                return INIT, mode

        if mode == BLIND and self.level_count is not None:
            count = self.level_count
            self.level_count = count + 1
            if LEVEL_FIRST <= count <= LEVEL_LAST:
                self.level_acc += q
            if count == LEVEL_LAST:
                self.level_next = self.level_acc >> 6
                self.gain_next = level_gain(self.level_next, cfg.p_nom)
            if count == LEVEL_INIT:
                self.gain = self.gain_next
                self.level_ref = self.level_next
                self.level_armed = True
                self.init_spike = level_spike(self.gain)
                self.level_count = None
                return INIT, mode
            return None, mode

        if moved and mode in (BLIND, RDE):
            self.fall_back()
            return INIT, mode

        if mode == BLIND:
            self.rde_count = min(self.rde_count + 1, 0xFFFF)
            if disp < cfg.rde_enter:
                self.enter(RDE)
                self.rde_count = 0
            elif self.rde_count >= cfg.rde_limit:
                self.fall_back()
                return INIT, mode
            return UPDATE, mode

        if mode == RDE:
            self.rde_count = min(self.rde_count + 1, 0xFFFF)
            if self.qualified(cfg, mse):
                # DD on trial from the taps of RDE, kept in the snapshot
                self.enter(TRIAL)
                self.trial_count = 0
                self.entry_trial = True
                self.snap_valid = True
                self.snap_count = 0
                return SNAPSHOT, mode
            if disp > cfg.rde_exit:
                self.fall_back()
                return INIT, mode
            if self.rde_count >= cfg.rde_limit:
                self.enter(BLIND)
                self.rde_count = 0
            return UPDATE, mode

        if mode == LOCK:
            if mse > cfg.unlock_level:
                self.unlock_count = min(self.unlock_count + 1, 0xFFFF)
            else:
                self.unlock_count = 0
            if self.unlock_count >= cfg.unlock_count or (moved and mse >= cfg.lock_enter):
                self.losses = min(self.losses + 1, 0xFFFF)
                if cfg.restore and self.snap_valid:
                    self.enter(TRIAL)
                    self.trial_count = 0
                    self.entry_trial = False
                    return RESTORE, mode
                self.fall_back()
                return INIT, mode
            if level is not None and mse < cfg.lock_enter:
                # DD follows the level: the watch takes this block's level, and g follows it
                self.level_ref = level
                self.gain_follow = (level_gain(level, cfg.p_nom), symbol.n + FOLLOW_DELAY)
            if self.snap_pending:
                self.snap_pending = False
                self.snap_count = 0
                return SNAPSHOT, mode
            self.snap_count = min(self.snap_count + 1, 0xFFFF)
            if (self.snap_count >= cfg.snap_interval and mse < cfg.lock_enter
                    and self.unlock_count == 0):
                self.snap_count = 0
                return SNAPSHOT, mode
            return UPDATE, mode

        self.trial_count = min(self.trial_count + 1, 0xFFFF)
        if self.entry_trial:
            # an entry trial fails on the loss rule of LOCK and holds LOCK after trial_limit symbols
            if mse > cfg.unlock_level:
                self.unlock_count = min(self.unlock_count + 1, 0xFFFF)
            else:
                self.unlock_count = 0
            if self.unlock_count >= cfg.unlock_count:
                self.enter(RDE)
                return RESTORE, mode
            if self.trial_count >= cfg.trial_limit:
                self.enter(LOCK)
                self.snap_pending = True
                return UPDATE, mode
            return UPDATE, mode
        if self.qualified(cfg, mse):
            self.enter(LOCK)
            return UPDATE, mode
        if self.trial_count >= cfg.trial_limit:
            self.fall_back()
            return INIT, mode
        return UPDATE, mode

    def qualified(self, cfg, mse):
        if mse >= cfg.lock_enter:
            self.entry_count = 0
            return False
        self.entry_count = min(self.entry_count + 1, 0xFF)
        return self.entry_count >= 16 * cfg.lock_hold

    def fall_back(self):
        # a new acquisition: its decisions never judge the statistics of the taps before the INIT
        self.mse_acc = MSE_RESET << 6
        self.disp_acc = DISP_RESET << 6
        self.enter(BLIND)
        self.level_count = 0
        self.level_acc = 0
        self.rde_count = 0
        self.init_spike = SPIKE_RESET

    def enter(self, mode):
        if mode != LOCK:
            self.unlock_count = 0
            self.snap_pending = False
        if mode != TRIAL:
            self.entry_trial = False
        if mode != BLIND:
            self.level_count = None
        if mode in (RDE, TRIAL):
            self.entry_count = 0
        self.mode = mode

    # register bank side

    def quiet(self, freeze):
        """Quiet as seen by a STATUS read or a window access executed at the next edge X."""
        if self.in_reset or not freeze or self.freeze_since is None:
            return False
        edge = self.edge + 1
        return edge > self.freeze_since + 6 and edge > self.last_write

    def track_freeze(self, freeze):
        """Called after each edge; freeze_since is the edge C of the write that set freeze."""
        if self.in_reset:
            return
        if freeze and self.freeze_since is None:
            self.freeze_since = self.edge - 1
        elif not freeze:
            self.freeze_since = None

    def status_word(self, addr, regs):
        freeze = regs[CTRL] & 1
        if addr == STATUS:
            if self.in_reset:
                return 0
            return (self.status_mode | (int(self.status_mode == LOCK) << 2)
                    | (int(self.quiet(freeze)) << 3) | (int(self.snap_valid) << 4)
                    | (int(self.overflow) << 5) | (int(self.restore_rejected) << 6)
                    | (1 << 7))
        if addr == MSE:
            return self.held["mse"] | (self.held["scale"] << 16)
        if addr == MEASURE:
            return self.held["disp"] | (self.held["power"] << 16)
        if addr == SYMBOLS:
            return self.symbol_count
        if addr == EVENTS:
            return self.losses | (self.drops << 16)
        raise ValueError(addr)

    def window_word(self, addr):
        """Returns (kind, lane or tap, word) for a tap window address, else None."""
        if TAP_BASE <= addr < TAP_BASE + 4 * self.taps:
            k = (addr - TAP_BASE) >> 2
            return ("tap", k // 6, k % 6)
        if SNAP_BASE <= addr < SNAP_BASE + 4 * self.taps:
            k = (addr - SNAP_BASE) >> 2
            return ("snap", k // 6, k % 6)
        if DFE_BASE <= addr < DFE_BASE + 4 * DFE_TAPS:
            return ("dfe", (addr - DFE_BASE) >> 2, 0)
        if DFE_SNAP_BASE <= addr < DFE_SNAP_BASE + 4 * DFE_TAPS:
            return ("dfe_snap", (addr - DFE_SNAP_BASE) >> 2, 0)
        return None

    def window_access(self, target, write, data, wstrb, regs):
        if not self.quiet(regs[CTRL] & 1):
            return SLVERR, 0
        if write and wstrb != 0xF:
            return SLVERR, 0
        kind, index, word = target
        if kind == "tap":
            store, key = self.live[index], word
        elif kind == "snap":
            store, key = self.snap[index], word
        elif kind == "dfe":
            store, key = self.b, index
        else:
            store, key = self.b_snap, index
        if write:
            self.window_write(kind, index, word, unpack_complex(data))
            return OKAY, 0
        return OKAY, pack_complex(store[key])

    def window_write(self, kind, index, word, value):
        """Schedules a window write executed at the next edge X."""
        edge = self.edge + 1
        if kind in ("dfe", "dfe_snap"):
            self.dfe_window.append((edge + 2, kind == "dfe_snap", index, value))
            return

        # port B, in the clock in which port A reads word + 3
        made = edge + 4
        while (made - 1 - index) % 6 != (word + 3) % 6:
            made += 1
        self.writes.setdefault(made, []).append((0 if kind == "tap" else 1, index, word, value))


class EqModel:
    """Block as seen at its pins, stepped once per clk posedge of the testbench."""

    def __init__(self, lanes=4, trace=None):
        self.lanes = lanes
        self.core = Core(lanes, trace)
        self.regs = dict(REG_RESET)
        self.bench_edge = -1
        self.rst_sync = [0, 0]
        self.reg_sync = [0, 0]
        self.bank_reset = True
        self.core_edge0 = None
        self.outputs = []
        self.pins = (0, 0, None)

    def core_edge(self, bench_edge):
        return bench_edge - self.core_edge0

    def step(self, rst_n, reg_rst_n, sample, operations=()):
        """One clk posedge; the pins are those driven after the previous posedge.

        operations are AXI accesses that the register bank executes at this posedge, each
        (kind, addr, data, wstrb) with kind "r" or "w". Reads and tap window accesses see the
        core as it was just before the edge, and a register write is seen by the core from the
        next edge.
        """
        self.bench_edge += 1
        b = self.bench_edge
        if b % 2 == 0:
            self.bank_reset = not self.reg_sync[1]
            self.reg_sync = [reg_rst_n, self.reg_sync[0]]
        results = [self.execute(op) if op[0] == "r" else None for op in operations]
        for index, op in enumerate(operations):
            if op[0] == "w" and self.core.window_word(op[1] & 0xFFC) is not None:
                results[index] = self.execute(op)

        core_reset = not self.rst_sync[1]
        self.rst_sync = [rst_n, self.rst_sync[0]]
        was_reset = self.core.in_reset
        count = len(self.outputs)
        self.core.step(core_reset, sample if not core_reset else None, self.regs, self.outputs)
        for output in self.outputs[count:]:
            output["cycle"] = b
        if was_reset and not self.core.in_reset:
            self.core_edge0 = b
        self.core.track_freeze(self.regs[CTRL] & 1)

        if b % 2 == 0 and self.bank_reset:
            self.regs = dict(REG_RESET)
        for index, op in enumerate(operations):
            if op[0] == "w" and results[index] is None:
                results[index] = self.execute(op)
        return results

    def read_register(self, addr):
        """Value a read would return; (resp, data)."""
        addr &= 0xFFC
        if addr in REG_WRITABLE:
            return OKAY, self.regs[addr]
        if addr == CMD:
            return OKAY, 0
        if addr in (STATUS, MSE, MEASURE, SYMBOLS, EVENTS):
            if self.core.in_reset:
                return OKAY, {STATUS: 0, MSE: MSE_RESET | (SCALE_RESET << 16),
                              MEASURE: DISP_RESET | ((self.regs[MODULUS] >> 16) << 16),
                              SYMBOLS: 0, EVENTS: 0}[addr]
            return OKAY, self.core.status_word(addr, self.regs)
        if addr == PARAM:
            return OKAY, self.lanes | (6 * self.lanes << 8) | (DFE_TAPS << 16)
        target = self.core.window_word(addr)
        if target is None:
            return DECERR, 0
        if self.core.in_reset:
            return SLVERR, 0
        return self.core.window_access(target, False, 0, 0xF, self.regs)

    def window_response(self, addr, wstrb):
        """Response that a tap window write would get now, without making it."""
        if self.core.in_reset or not self.core.quiet(self.regs[CTRL] & 1) or wstrb != 0xF:
            return SLVERR
        return OKAY

    def execute(self, op):
        """op = (kind, addr, data, wstrb); kind 'w' or 'r'. Runs at this clk_reg edge."""
        kind, addr, data, wstrb = op
        assert self.bench_edge % 2 == 0
        if self.bank_reset:
            return None, 0
        addr &= 0xFFC
        if kind == "r":
            return self.read_register(addr)
        if addr in REG_WRITABLE:
            value = self.regs[addr]
            for byte in range(4):
                if wstrb >> byte & 1:
                    lane_mask = 0xFF << (8 * byte) & REG_WRITABLE[addr]
                    value = (value & ~lane_mask) | (data & lane_mask)
            self.regs[addr] = value
            return OKAY, 0
        if addr == CMD:
            if wstrb & 1 and not self.core.in_reset:
                if data & 1:
                    self.core.clear_pending = self.core.edge
                if data & 2:
                    self.core.restore_pending = self.core.edge
            return OKAY, 0
        if addr in (STATUS, MSE, MEASURE, SYMBOLS, EVENTS, PARAM):
            return OKAY, 0
        target = self.core.window_word(addr)
        if target is None:
            return DECERR, 0
        if self.core.in_reset:
            return SLVERR, 0
        return self.core.window_access(target, True, data, wstrb, self.regs)
