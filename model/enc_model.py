import numpy as np

TAPS = 32
TILES = 16
LINE_DEPTH = 64
STEP_MAX = 13

CORE_PERIOD_PS = 941
CORE_FIRST_EDGE_PS = 1000
PCLK_PERIOD_PS = 8000
PCLK_FIRST_EDGE_PS = 3000
INPUT_DELAY_PS = 100

RESET_ENABLE = 0x0000FFFF
RESET_FIRST = 0x00002481
RESET_PAIR = 0xFEA54000
RESET_SUM_ENABLE = 0x0000FFFF

# release 1.1 adds SUM_ENABLE, release 1.0 leaves its address unmapped
RELEASE = (1, 1)

PSUM_BITS = 26
COEF_MAX = (1 << 17) - 1
COEF_MIN = -(1 << 17)

REG_TILE_ENABLE = 0x000
REG_TILE_FIRST = 0x004
REG_TILE_PAIR = 0x008
REG_STEP = 0x00C
REG_LOOP_DELAY = 0x010
REG_FREEZE = 0x014
REG_APPLY = 0x018
REG_STATUS = 0x01C
REG_COEF_ADDR = 0x020
REG_COEF_WDATA = 0x024
REG_COEF_CMD = 0x028
REG_COEF_RDATA = 0x02C
REG_SUM_ENABLE = 0x030
CONFIG_REGS = (REG_TILE_ENABLE, REG_TILE_FIRST, REG_TILE_PAIR, REG_STEP, REG_LOOP_DELAY, REG_FREEZE,
               REG_SUM_ENABLE)


def core_edge_time(n, period=CORE_PERIOD_PS):
    return CORE_FIRST_EDGE_PS + n * period


def pclk_edge_time(m):
    return PCLK_FIRST_EDGE_PS + m * PCLK_PERIOD_PS


def level(code):
    return 2 * code - 15


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def cancel(sample, total):
    return clamp((64 * sample - total + 32) >> 6, -2048, 2047)


def lms(coef, sign_bit, code, step):
    term = level(code) << step
    return clamp(coef - term if sign_bit else coef + term, COEF_MIN, COEF_MAX)


def one_hot(step):
    return 1 << step


def wrap_array(values, bits):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((values + half) & mask) - half


# one row of the state arrays per tile
class Tiles:
    def __init__(self, count=1, taps=TAPS, rng=None):
        self.count = count
        self.taps = taps
        rng = rng if rng is not None else np.random.default_rng(0)
        shape = (count,)

        def bits(width, size=shape):
            return rng.integers(0, 1 << width, size=size, dtype=np.int64)

        # stage 2
        self.rst2 = bits(1).astype(bool)
        self.en2 = bits(1).astype(bool)
        self.clr2 = bits(1).astype(bool)
        self.pair2 = bits(2)
        self.first2 = bits(1).astype(bool)
        self.last2 = bits(1).astype(bool)
        self.step2 = np.int64(1) << rng.integers(0, STEP_MAX + 1, size=shape)
        self.freeze2 = bits(1).astype(bool)
        self.symv2 = bits(1).astype(bool)
        self.sym2 = bits(16)
        self.dsymv2 = bits(1).astype(bool)
        self.dsym2 = bits(16)
        self.errv2 = bits(1).astype(bool)
        self.errs2 = bits(1).astype(bool)
        self.csel2 = bits(1).astype(bool)
        self.cwr2 = bits(1).astype(bool)
        self.ctap2 = rng.integers(0, taps, size=shape)
        self.cwdata2 = bits(18)

        # stage 3
        self.pe3 = bits(1).astype(bool)
        self.clr3 = bits(1).astype(bool)
        self.lvl3 = level(bits(4))
        self.ue3 = bits(1).astype(bool)
        self.we3 = bits(1).astype(bool)
        self.crst3 = bits(1).astype(bool)
        self.sgn3 = bits(1).astype(bool)
        self.wtap3 = rng.integers(0, taps, size=shape)
        self.wdata3 = to_signed_array(bits(18), 18)
        self.rdata3 = to_signed_array(bits(18), 18)

        # taps and history
        self.p = to_signed_array(bits(PSUM_BITS, (count, taps)), PSUM_BITS)
        self.c = to_signed_array(bits(18, (count, taps)), 18)
        self.hp = bits(1, (count, taps)).astype(bool)
        self.hc = bits(4, (count, taps))
        self.index = np.arange(taps)
        self.rows = np.arange(count)

    def psum_out(self):
        return self.p[:, 0].copy()

    def hist_out(self):
        return (self.hp[:, -1].astype(np.int64) << 4) | self.hc[:, -1]

    def coef_rdata(self):
        return self.rdata3.copy()

    def edge(self, rst_n, sym_in_valid, sym_in, dsym_in_valid, dsym_in, err_in_valid, err_in_sign,
             cfg_enable, cfg_pair, cfg_first, cfg_last, cfg_step, cfg_freeze,
             coef_sel, coef_wr, coef_tap, coef_wdata, psum_in, hist_in):
        count = self.count
        full = lambda value, kind=np.int64: np.broadcast_to(np.asarray(value, dtype=kind), (count,))
        rst_n = full(rst_n, bool)
        sym_in_valid = full(sym_in_valid, bool)
        sym_in = full(sym_in)
        dsym_in_valid = full(dsym_in_valid, bool)
        dsym_in = full(dsym_in)
        err_in_valid = full(err_in_valid, bool)
        err_in_sign = full(err_in_sign, bool)
        cfg_enable = full(cfg_enable, bool)
        cfg_pair = full(cfg_pair)
        cfg_first = full(cfg_first, bool)
        cfg_last = full(cfg_last, bool)
        cfg_step = full(cfg_step)
        cfg_freeze = full(cfg_freeze, bool)
        coef_sel = full(coef_sel, bool)
        coef_wr = full(coef_wr, bool)
        coef_tap = full(coef_tap)
        coef_wdata = full(coef_wdata)
        psum_in = full(psum_in)
        hist_in = full(hist_in)
        if np.any((cfg_step & (cfg_step - 1)) != 0) or np.any(cfg_step == 0):
            raise ValueError("cfg_step must be one-hot")

        # partial sums
        chain_in = np.where(self.last2, 0, psum_in)
        chain = np.concatenate([self.p[:, 1:], chain_in[:, None]], axis=1)
        summed = wrap_array(chain + (self.c >> 6) * self.lvl3[:, None], PSUM_BITS)
        summed = np.where(self.clr3[:, None], 0, summed)
        p_next = np.where(self.pe3[:, None], summed, self.p)

        # coefficients
        shift = np.log2(self.step2).astype(np.int64)
        term = level(self.hc) << shift[:, None]
        term = np.where(self.sgn3[:, None], -term, term)
        updated = np.clip(self.c + term, COEF_MIN, COEF_MAX)
        c_next = np.where(self.ue3[:, None] & self.hp, updated, self.c)
        written = self.we3[:, None] & (self.index[None, :] == self.wtap3[:, None])
        c_next = np.where(written, self.wdata3[:, None], c_next)
        c_next = np.where(self.crst3[:, None], 0, c_next)

        # read register
        reading = self.csel2 & ~self.cwr2
        if np.any(reading & (self.ctap2 >= self.taps)):
            raise ValueError("coefficient read of a tap beyond TAPS")
        picked = self.c[self.rows, np.minimum(self.ctap2, self.taps - 1)]
        rdata_next = np.where(self.rst2, 0, np.where(reading, picked, self.rdata3))

        # history
        head_present = np.where(self.first2, True, (hist_in >> 4) & 1 == 1)
        head_code = np.where(self.first2, (self.dsym2 >> (4 * self.pair2)) & 0xF, hist_in & 0xF)
        shifted_p = np.concatenate([head_present[:, None], self.hp[:, :-1]], axis=1)
        shifted_c = np.concatenate([head_code[:, None], self.hc[:, :-1]], axis=1)
        moving = self.dsymv2[:, None]
        hp_next = np.where(moving, shifted_p, self.hp)
        hc_next = np.where(moving, shifted_c, self.hc)
        hp_next = np.where(self.clr2[:, None], False, hp_next)
        hc_next = np.where(self.clr2[:, None], 0, hc_next)

        # stage 3
        pe3 = self.symv2 | self.clr2
        clr3 = self.clr2.copy()
        lvl3 = np.where(self.symv2, level((self.sym2 >> (4 * self.pair2)) & 0xF), self.lvl3)
        ue3 = self.errv2 & ~self.freeze2
        we3 = self.csel2 & self.cwr2
        crst3 = self.rst2.copy()
        sgn3 = self.errs2.copy()
        wtap3 = np.where(self.csel2, self.ctap2, self.wtap3)
        wdata3 = np.where(self.csel2, to_signed_array(self.cwdata2, 18), self.wdata3)

        # stage 2
        take_sym = sym_in_valid & cfg_enable
        take_dsym = dsym_in_valid & cfg_enable
        take_err = err_in_valid & cfg_enable
        self.clr2 = ~rst_n | (cfg_enable & ~self.en2)
        self.rst2 = ~rst_n
        self.en2 = cfg_enable & rst_n
        self.pair2 = cfg_pair.copy()
        self.first2 = cfg_first.copy()
        self.last2 = cfg_last.copy()
        self.step2 = cfg_step.copy()
        self.freeze2 = cfg_freeze.copy()
        self.symv2 = take_sym & rst_n
        self.sym2 = np.where(take_sym, sym_in, self.sym2)
        self.dsymv2 = take_dsym & rst_n
        self.dsym2 = np.where(take_dsym, dsym_in, self.dsym2)
        self.errv2 = take_err & rst_n
        self.errs2 = np.where(take_err, err_in_sign, self.errs2)
        self.csel2 = coef_sel & rst_n
        self.cwr2 = np.where(coef_sel, coef_wr, self.cwr2)
        self.ctap2 = np.where(coef_sel, coef_tap, self.ctap2)
        self.cwdata2 = np.where(coef_sel, coef_wdata & 0x3FFFF, self.cwdata2)

        self.pe3, self.clr3, self.lvl3 = pe3, clr3, lvl3
        self.ue3, self.we3, self.crst3, self.sgn3 = ue3, we3, crst3, sgn3
        self.wtap3, self.wdata3, self.rdata3 = wtap3, wdata3, rdata_next
        self.p, self.c, self.hp, self.hc = p_next, c_next, hp_next, hc_next


def reset_registers():
    return dict(enable=RESET_ENABLE, first=RESET_FIRST, pair=RESET_PAIR, step=0, delay=0, freeze=1,
                sum_enable=RESET_SUM_ENABLE)


def to_signed_array(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1) != 0, values - (1 << bits), values)


class Lane:
    def __init__(self, taps=TAPS, seed=0, release=RELEASE):
        rng = np.random.default_rng(seed)
        self.taps = taps
        self.sum_register = release >= (1, 1)
        bit = lambda: int(rng.integers(0, 2))
        word = lambda width: int(rng.integers(0, 1 << width))
        self.tiles = Tiles(TILES, taps, rng)

        # core inputs
        self.rst_core_n = 1
        self.tx_sym_valid = 0
        self.tx_sym = 0
        self.rx_sample_valid = 0
        self.rx_sample = 0
        self.err_valid = 0
        self.err_sign = 0

        # core reset tree
        self.rs1, self.rs2, self.rtop, self.rtile = bit(), bit(), bit(), bit()

        # port and spine registers
        self.sv0, self.sym0, self.ev0, self.es0 = bit(), word(16), bit(), bit()
        self.rv0, self.x0 = bit(), to_signed(word(12), 12)
        self.sv1, self.sym1, self.ev1, self.es1 = bit(), word(16), bit(), bit()
        self.dsv1, self.dsym1 = bit(), word(16)
        self.sv2, self.sv3, self.sv4 = bit(), bit(), bit()
        self.line_valid = [bit() for _ in range(LINE_DEPTH)]
        self.line_sym = [word(16) for _ in range(LINE_DEPTH)]
        self.rv = [bit() for _ in range(6)]
        self.x = [to_signed(word(12), 12) for _ in range(6)]
        self.half = [to_signed(word(PSUM_BITS), PSUM_BITS), to_signed(word(PSUM_BITS), PSUM_BITS)]
        self.s6 = to_signed(word(PSUM_BITS), PSUM_BITS)
        self.out_valid = bit()
        self.out_sample = to_signed(word(12), 12)
        self.edge_count = 0

        # configuration image
        self.image = dict(enable=word(16), first=word(16), pair=word(32), step=int(rng.integers(0, STEP_MAX + 1)),
                          delay=word(6), freeze=bit())

        # apply and command handshakes
        self.apply_sync = [bit(), bit()]
        self.apply_seen, self.apply_ack = bit(), bit()
        self.cmd_sync = [bit(), bit()]
        self.cmd_seen, self.cmd_ack, self.cmd_phase, self.cmd_valid = bit(), bit(), int(rng.integers(0, 4)), bit()
        self.cmd_tile, self.cmd_tap = word(4), int(rng.integers(0, taps))
        self.cmd_wdata, self.cmd_write = word(18), bit()
        self.core_rdata = to_signed(word(18), 18)

        # pclk inputs
        self.presetn = 1
        self.psel = self.penable = self.pwrite = 0
        self.paddr = self.pwdata = 0

        # register file; prs1 and prs2 are the reset synchronizer, prst the registered reset
        self.prs1, self.prs2, self.prst = bit(), bit(), bit()
        self.regs = dict(enable=word(16), first=word(16), pair=word(32), step=int(rng.integers(0, STEP_MAX + 1)),
                         delay=word(6), freeze=bit())
        self.apply_request, self.coef_request, self.coef_error = bit(), bit(), bit()
        self.coef_tile, self.coef_tap = word(4), int(rng.integers(0, taps))
        self.coef_wdata, self.coef_write = word(18), bit()
        self.coef_rdata = to_signed(word(18), 18)
        self.ready_sync = [bit(), bit()]
        self.apply_ack_sync = [bit(), bit()]
        self.cmd_ack_sync = [bit(), bit()]
        self.ready_seen, self.ready_last = bit(), bit()

        # drawn last, so that the other start values do not move with the release
        self.image["sum_enable"] = word(16)
        self.regs["sum_enable"] = word(16)
        self.derive()

    # derived configuration
    def derive(self):
        image = self.image
        enable = [(image["enable"] >> i) & 1 for i in range(TILES)]
        first = [(image["first"] >> i) & 1 for i in range(TILES)]
        eff = []
        for i in range(TILES):
            before = eff[i - 1] if i else 0
            eff.append(enable[i] & (first[i] | before))
        last = [1 if i == TILES - 1 else (first[i + 1] | (1 - eff[i + 1])) for i in range(TILES)]
        self.cfg_enable = np.array(eff, dtype=bool)
        self.cfg_first = np.array(first, dtype=bool)
        self.cfg_last = np.array(last, dtype=bool)
        self.cfg_pair = np.array([(image["pair"] >> (2 * i)) & 3 for i in range(TILES)], dtype=np.int64)
        sum_enable = image["sum_enable"] if self.sum_register else 0xFFFF
        self.sum_enable = np.array([(sum_enable >> i) & 1 for i in range(TILES)], dtype=bool)
        self.sum_mask = self.cfg_enable & self.cfg_first & self.sum_enable

    def reset_image(self):
        self.image = reset_registers()
        self.derive()

    def core_outputs(self):
        return self.out_valid, self.out_sample

    def core_view(self):
        return dict(ready=1 - self.rtop, apply_ack=self.apply_ack, cmd_ack=self.cmd_ack, rdata=self.core_rdata)

    def pclk_view(self):
        return dict(apply_request=self.apply_request, coef_request=self.coef_request, regs=dict(self.regs),
                    tile=self.coef_tile, tap=self.coef_tap, wdata=self.coef_wdata, write=self.coef_write)

    def core_edge(self, pclk):
        if not self.rst_core_n:
            self.rs1 = self.rs2 = 1
        rtop = self.rtop
        tiles = self.tiles

        # tiles see the pre-edge state of the top
        psum = tiles.psum_out()
        hist = tiles.hist_out()
        rdata = tiles.coef_rdata()
        psum_in = np.concatenate([psum[1:], [0]])
        hist_in = np.concatenate([[0], hist[:-1]])
        select = np.zeros(TILES, dtype=bool)
        if self.cmd_valid:
            select[self.cmd_tile] = True
        tiles.edge(rst_n=1 - self.rtile, sym_in_valid=self.sv1, sym_in=self.sym1,
                   dsym_in_valid=self.dsv1, dsym_in=self.dsym1, err_in_valid=self.ev1, err_in_sign=self.es1,
                   cfg_enable=self.cfg_enable, cfg_pair=self.cfg_pair, cfg_first=self.cfg_first,
                   cfg_last=self.cfg_last, cfg_step=one_hot(self.image["step"]), cfg_freeze=self.image["freeze"],
                   coef_sel=select, coef_wr=self.cmd_write, coef_tap=self.cmd_tap, coef_wdata=self.cmd_wdata,
                   psum_in=psum_in, hist_in=hist_in)

        # filter sum and output
        if self.sv4:
            half0 = int(psum[:8][self.sum_mask[:8]].sum())
            half1 = int(psum[8:][self.sum_mask[8:]].sum())
        else:
            half0 = half1 = 0
        s6 = to_signed(self.half[0] + self.half[1], PSUM_BITS)
        if rtop:
            out_valid, out_sample = 0, 0
        else:
            out_valid = self.rv[5]
            out_sample = cancel(self.x[5], self.s6) if self.rv[5] else self.out_sample
        rv = [self.rv0] + self.rv[:5]
        x = [self.x0 if self.rv0 else self.x[0]] + [self.x[k] if self.rv[k] else self.x[k + 1] for k in range(5)]

        # loop-delay line
        delay = self.image["delay"]
        if delay == 0:
            dsv, dsym = self.sv0, self.sym0
        else:
            slot = (self.edge_count - delay) % LINE_DEPTH
            dsv, dsym = self.line_valid[slot], self.line_sym[slot]
        slot = self.edge_count % LINE_DEPTH
        self.line_valid[slot] = self.sv0
        self.line_sym[slot] = self.sym0
        if rtop:
            self.line_valid = [0] * LINE_DEPTH

        # spines
        self.dsym1 = dsym if dsv else self.dsym1
        self.dsv1 = dsv
        self.sym1 = self.sym0 if self.sv0 else self.sym1
        self.es1 = self.es0 if self.ev0 else self.es1
        self.sv4, self.sv3, self.sv2, self.sv1 = self.sv3, self.sv2, self.sv1, self.sv0
        self.ev1 = self.ev0

        # port registers
        take = 1 - rtop
        self.sv0 = self.tx_sym_valid & take
        self.sym0 = self.tx_sym if self.sv0 else self.sym0
        self.rv0 = self.rx_sample_valid & take
        self.x0 = to_signed(self.rx_sample, 12) if self.rv0 else self.x0
        self.ev0 = self.err_valid & take
        self.es0 = self.err_sign if self.ev0 else self.es0

        self.half = [half0, half1]
        self.s6 = s6
        self.rv, self.x = rv, x
        self.out_valid, self.out_sample = out_valid, out_sample

        # apply and command
        apply_s = self.apply_sync[1]
        cmd_s = self.cmd_sync[1]
        if rtop:
            self.reset_image()
            self.apply_seen = self.apply_ack = 0
            self.cmd_seen = self.cmd_ack = self.cmd_phase = self.cmd_valid = 0
            # the read data have no reset: they load only when a read completes
        else:
            if apply_s and self.apply_seen and not self.apply_ack:
                self.image = dict(pclk["regs"])
                self.derive()
                self.apply_ack = 1
            elif self.apply_ack and not apply_s:
                self.apply_ack = 0
            if not apply_s:
                self.apply_seen = 1

            phase = self.cmd_phase
            self.cmd_valid = 0
            if phase == 0 and cmd_s and self.cmd_seen and not self.cmd_ack:
                self.cmd_tile, self.cmd_tap = pclk["tile"], pclk["tap"]
                self.cmd_wdata, self.cmd_write = pclk["wdata"], pclk["write"]
                self.cmd_valid = 1
                self.cmd_phase = 1
            elif phase in (1, 2):
                self.cmd_phase = phase + 1
            elif phase == 3:
                self.cmd_phase = 0
                self.cmd_ack = 1
                if not self.cmd_write:
                    self.core_rdata = int(rdata[self.cmd_tile])
            elif self.cmd_ack and not cmd_s:
                self.cmd_ack = 0
            if not cmd_s:
                self.cmd_seen = 1

        # synchronizers, not reset
        self.apply_sync = [pclk["apply_request"], self.apply_sync[0]]
        self.cmd_sync = [pclk["coef_request"], self.cmd_sync[0]]

        # reset tree
        self.rtop = self.rs2
        self.rtile = self.rs2
        if self.rst_core_n:
            self.rs2, self.rs1 = self.rs1, 0
        self.edge_count += 1

    # register file
    def pending(self):
        ready = self.ready_sync[1]
        reload_due = ready & (1 - self.ready_last) & self.ready_seen
        return self.apply_request | self.apply_ack_sync[1] | (1 - ready) | reload_due

    def busy(self):
        return self.coef_request | self.cmd_ack_sync[1] | (1 - self.ready_sync[1])

    def read_value(self, offset):
        regs = self.regs
        values = {
            REG_TILE_ENABLE: regs["enable"],
            REG_TILE_FIRST: regs["first"],
            REG_TILE_PAIR: regs["pair"],
            REG_STEP: regs["step"],
            REG_LOOP_DELAY: regs["delay"],
            REG_FREEZE: regs["freeze"],
            REG_APPLY: self.pending(),
            REG_STATUS: self.ready_sync[1],
            REG_COEF_ADDR: self.coef_tile | (self.coef_tap << 8),
            REG_COEF_WDATA: self.coef_wdata,
            REG_COEF_CMD: (self.busy() << 8) | (self.coef_error << 9),
            REG_COEF_RDATA: self.coef_rdata & 0xFFFFFFFF,
        }
        if self.sum_register:
            values[REG_SUM_ENABLE] = regs["sum_enable"]
        return values.get(offset)

    def write_error(self, offset, data):
        ready = self.ready_sync[1]
        if offset == REG_SUM_ENABLE and not self.sum_register:
            return True
        if offset in CONFIG_REGS:
            return bool(self.pending()) or (offset == REG_STEP and (data & 0xF) > STEP_MAX)
        if offset == REG_APPLY:
            return not ready or bool(data & 1 and self.pending())
        if offset == REG_COEF_ADDR:
            return bool(self.busy()) or ((data >> 8) & 0x3F) >= self.taps
        if offset == REG_COEF_WDATA:
            return bool(self.busy())
        if offset == REG_COEF_CMD:
            return not ready or bool(data & 1 and self.busy())
        return True

    @property
    def pready(self):
        # the inverse of the registered reset, so it holds from one pclk edge to the next
        return int(not self.prst)

    def apb_outputs(self):
        if not (self.psel and self.penable):
            return 0, self.pready, 0
        offset = self.paddr & 0xFFC
        value = self.read_value(offset)
        if self.pwrite:
            return 0, self.pready, int(self.write_error(offset, self.pwdata))
        if value is None:
            return 0, self.pready, 1
        return value, self.pready, 0

    def pclk_edge(self, core):
        if not self.presetn:
            self.prs1 = self.prs2 = 1
        # the registered reset alone decides at this edge, for PREADY, the register
        # writes and both requests
        in_reset = self.prst
        ready = self.ready_sync[1]
        apply_ack = self.apply_ack_sync[1]
        cmd_ack = self.cmd_ack_sync[1]

        if in_reset:
            self.regs = reset_registers()
            self.apply_request = self.coef_request = self.coef_error = 0
            self.coef_tile = self.coef_tap = self.coef_wdata = self.coef_write = 0
            self.coef_rdata = 0
            self.ready_seen = self.ready_last = 0
        else:
            # the register file takes a transfer on the registered reset alone
            completing = self.psel and self.penable
            offset = self.paddr & 0xFFC
            data = self.pwdata
            failed = completing and self.pwrite and self.write_error(offset, data)
            apply_request, coef_request = self.apply_request, self.coef_request

            # handshakes
            if not ready:
                if coef_request:
                    self.coef_error = 1
                apply_request = coef_request = 0
            else:
                if self.apply_request and apply_ack:
                    apply_request = 0
                if self.coef_request and cmd_ack:
                    coef_request = 0
                    if not self.coef_write:
                        self.coef_rdata = to_signed(core["rdata"], 18)
            if ready and not self.ready_last and self.ready_seen:
                apply_request = 1
            self.ready_last = ready
            self.ready_seen |= ready

            # register writes
            if completing and self.pwrite and not failed:
                regs = self.regs
                if offset == REG_TILE_ENABLE:
                    regs["enable"] = data & 0xFFFF
                elif offset == REG_TILE_FIRST:
                    regs["first"] = data & 0xFFFF
                elif offset == REG_TILE_PAIR:
                    regs["pair"] = data & 0xFFFFFFFF
                elif offset == REG_STEP:
                    regs["step"] = data & 0xF
                elif offset == REG_LOOP_DELAY:
                    regs["delay"] = data & 0x3F
                elif offset == REG_FREEZE:
                    regs["freeze"] = data & 1
                elif offset == REG_SUM_ENABLE:
                    regs["sum_enable"] = data & 0xFFFF
                elif offset == REG_APPLY and data & 1:
                    apply_request = 1
                elif offset == REG_COEF_ADDR:
                    self.coef_tile = data & 0xF
                    self.coef_tap = (data >> 8) & 0x3F
                elif offset == REG_COEF_WDATA:
                    self.coef_wdata = data & 0x3FFFF
                elif offset == REG_COEF_CMD and data & 1:
                    coef_request = 1
                    self.coef_write = (data >> 1) & 1
                    self.coef_error = 0
            self.apply_request, self.coef_request = apply_request, coef_request

        self.ready_sync = [core["ready"], self.ready_sync[0]]
        self.apply_ack_sync = [core["apply_ack"], self.apply_ack_sync[0]]
        self.cmd_ack_sync = [core["cmd_ack"], self.cmd_ack_sync[0]]
        self.prst = self.prs2
        if self.presetn:
            self.prs2, self.prs1 = self.prs1, 0

    def coefficient(self, tile, tap):
        return int(self.tiles.c[tile, tap])


class LaneRun:
    def __init__(self, lane, period=CORE_PERIOD_PS):
        self.lane = lane
        self.period = period
        self.core_rows = []
        self.apb_rows = []
        self.core_edges = 0
        self.pclk_edges = 0
        self.core_reset_seen = None
        self.apb_reset_seen = None

    def core_time(self, n):
        return core_edge_time(n, self.period)

    def run(self, core_rows, core_driver, apb_driver):
        lane = self.lane
        end_time = self.core_time(core_rows - 1)
        self.start_core_row(core_driver)
        self.start_apb_row(apb_driver)
        while self.core_edges < core_rows - 1:
            core_time = self.core_time(self.core_edges)
            pclk_time = pclk_edge_time(self.pclk_edges)
            if core_time <= pclk_time:
                core_view = lane.core_view()
                pclk_view = lane.pclk_view()
                lane.core_edge(pclk_view)
                if pclk_time == core_time:
                    lane.pclk_edge(core_view)
                    self.pclk_edges += 1
                    self.start_apb_row(apb_driver)
                self.core_edges += 1
                self.start_core_row(core_driver)
            else:
                lane.pclk_edge(lane.core_view())
                self.pclk_edges += 1
                if pclk_edge_time(self.pclk_edges) <= end_time:
                    self.start_apb_row(apb_driver)
        while pclk_edge_time(len(self.apb_rows) - 1) > end_time:
            self.apb_rows.pop()

    def start_core_row(self, driver):
        lane = self.lane
        n = self.core_edges
        inputs = driver(n, self)
        for name, value in inputs.items():
            setattr(lane, name, value)
        if not lane.rst_core_n and self.core_reset_seen is None:
            self.core_reset_seen = n
        check = self.core_reset_seen is not None and n >= self.core_reset_seen + 2
        out_valid, out_sample = lane.core_outputs()
        self.core_rows.append((dict(inputs), out_valid, out_sample, check))

    def start_apb_row(self, driver):
        lane = self.lane
        m = self.pclk_edges
        inputs = driver(m, self)
        for name, value in inputs.items():
            setattr(lane, name, value)
        if not lane.presetn and self.apb_reset_seen is None:
            self.apb_reset_seen = m
        check = self.apb_reset_seen is not None and m >= self.apb_reset_seen + 1
        prdata, pready, pslverr = lane.apb_outputs()
        self.apb_rows.append((dict(inputs), prdata, pready, pslverr, check))


def core_word(inputs, out_valid, out_sample, check):
    word = inputs["rst_core_n"] & 1
    word |= (inputs["tx_sym_valid"] & 1) << 1
    word |= (inputs["tx_sym"] & 0xFFFF) << 2
    word |= (inputs["rx_sample_valid"] & 1) << 18
    word |= (inputs["rx_sample"] & 0xFFF) << 19
    word |= (inputs["err_valid"] & 1) << 31
    word |= (inputs["err_sign"] & 1) << 32
    if check:
        word |= (out_valid & 1) << 48
        word |= (out_sample & 0xFFF) << 49
        word |= 1 << 63
    return word


def apb_word(inputs, prdata, pready, pslverr, check):
    word = inputs["presetn"] & 1
    word |= (inputs["psel"] & 1) << 1
    word |= (inputs["penable"] & 1) << 2
    word |= (inputs["pwrite"] & 1) << 3
    word |= (inputs["paddr"] & 0xFFF) << 4
    word |= (inputs["pwdata"] & 0xFFFFFFFF) << 16
    if check:
        word |= 1 << 48
        word |= (prdata & 0xFFFFFFFF) << 49
        word |= (pready & 1) << 81
        word |= (pslverr & 1) << 82
    return word


TILE_INPUTS = (("rst_n", 1), ("sym_in_valid", 1), ("sym_in", 16), ("dsym_in_valid", 1), ("dsym_in", 16),
               ("err_in_valid", 1), ("err_in_sign", 1), ("cfg_enable", 1), ("cfg_pair", 2), ("cfg_first", 1),
               ("cfg_last", 1), ("cfg_step", 14), ("cfg_freeze", 1), ("coef_sel", 1), ("coef_wr", 1),
               ("coef_tap", 6), ("coef_wdata", 18), ("psum_in", 26), ("hist_in", 5))


def tile_word(inputs, psum_out, hist_out, coef_rdata, check):
    word = 0
    position = 0
    for name, width in TILE_INPUTS:
        word |= (int(inputs[name]) & ((1 << width) - 1)) << position
        position += width
    if check:
        word |= (int(psum_out) & ((1 << 26) - 1)) << 128
        word |= (int(hist_out) & 0x1F) << 154
        word |= (int(coef_rdata) & 0x3FFFF) << 159
        word |= 1 << 191
    return word


class TileRun:
    def __init__(self, taps=TAPS, seed=0):
        self.tile = Tiles(1, taps, np.random.default_rng(seed))
        self.rows = []
        self.reset_seen = None

    def step(self, inputs):
        n = len(self.rows)
        tile = self.tile
        if not inputs["rst_n"] and self.reset_seen is None:
            self.reset_seen = n
        check = self.reset_seen is not None and n >= self.reset_seen + 3
        outputs = (int(tile.psum_out()[0]), int(tile.hist_out()[0]), int(tile.coef_rdata()[0]))
        self.rows.append((dict(inputs), *outputs, check))
        tile.edge(**inputs)
        return outputs
