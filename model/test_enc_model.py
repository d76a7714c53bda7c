import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
from enc_model import (  # noqa: E402
    COEF_MAX, REG_APPLY, REG_SUM_ENABLE, TAPS, Lane, LaneRun, TileRun, cancel, level, lms, one_hot,
    reset_registers,
)


def tile_inputs(**changes):
    inputs = dict(rst_n=1, sym_in_valid=0, sym_in=0, dsym_in_valid=0, dsym_in=0, err_in_valid=0, err_in_sign=0,
                  cfg_enable=1, cfg_pair=0, cfg_first=1, cfg_last=1, cfg_step=one_hot(0), cfg_freeze=1,
                  coef_sel=0, coef_wr=0, coef_tap=0, coef_wdata=0, psum_in=0, hist_in=0)
    inputs.update(changes)
    return inputs


def reset_tile(run):
    for _ in range(3):
        run.step(tile_inputs(rst_n=0))


def test_level_mapping():
    assert [level(code) for code in (0, 1, 7, 8, 14, 15)] == [-15, -13, -1, 1, 13, 15]


def test_rounding_half_up():
    assert cancel(10, 32) == 10
    assert cancel(10, 31) == 10
    assert cancel(10, 33) == 9
    assert cancel(10, -32) == 11
    assert cancel(-5, 96) == -6
    assert cancel(0, 3 * 64) == -3


def test_output_saturation():
    assert cancel(2047, -64) == 2047
    assert cancel(-2048, 64) == -2048
    assert cancel(100, -64 * 5000) == 2047
    assert cancel(0, 23592960) == -2048


def test_lms_saturation():
    assert lms(131000, 0, 15, 13) == 131071
    assert lms(-131000, 0, 0, 13) == -131072
    assert lms(-131000, 1, 15, 13) == -131072
    assert lms(5, 1, 0, 2) == 65
    assert lms(-7, 0, 8, 0) == -6


def test_short_fir():
    run = TileRun(seed=5)
    reset_tile(run)
    for tap, value in ((0, 3 * 64), (1, -2 * 64), (2, 5 * 64 + 63)):
        run.step(tile_inputs(coef_sel=1, coef_wr=1, coef_tap=tap, coef_wdata=value & 0x3FFFF))
    for _ in range(3):
        run.step(tile_inputs())

    # levels +1, -3, +15, -15 on pair 2, a gap after the second
    codes = [8, 6, None, 15, 0]
    outputs = []
    for code in codes + [None] * 4:
        valid = code is not None
        word = ((code or 0) << 8) | 0x5A
        outputs.append(run.step(tile_inputs(sym_in_valid=int(valid), sym_in=word, cfg_pair=2,
                                            psum_in=12345))[0])
    assert outputs[3:9] == [3, -11, -11, 56, -90, -90]


def test_psum_chain():
    run = TileRun(seed=6)
    reset_tile(run)
    for _ in range(4):
        run.step(tile_inputs())
    for _ in range(TAPS - 1):
        run.step(tile_inputs(sym_in_valid=1, sym_in=0xFFFF, cfg_last=0, psum_in=1000))
    outputs = [run.step(tile_inputs(sym_in_valid=1, sym_in=0xFFFF, cfg_last=0, psum_in=1000))[0] for _ in range(4)]
    assert outputs == [0, 0, 0, 1000]


def test_update_from_history():
    run = TileRun(seed=7)
    reset_tile(run)
    run.step(tile_inputs(cfg_freeze=0, cfg_step=one_hot(2)))
    run.step(tile_inputs(cfg_freeze=0, cfg_step=one_hot(2), dsym_in_valid=1, dsym_in=0x8))
    run.step(tile_inputs(cfg_freeze=0, cfg_step=one_hot(2), dsym_in_valid=1, dsym_in=0xF))
    run.step(tile_inputs(cfg_freeze=0, cfg_step=one_hot(2), err_in_valid=1, err_in_sign=0))
    for _ in range(3):
        run.step(tile_inputs(cfg_freeze=0, cfg_step=one_hot(2)))
    values = []
    for tap in (0, 1, 2):
        run.step(tile_inputs(coef_sel=1, coef_tap=tap))
        run.step(tile_inputs())
        values.append(run.step(tile_inputs())[2])
    assert values == [60, 4, 0]


def lane_run(rows, core_driver, script, release=(1, 1)):
    run = LaneRun(Lane(seed=3, release=release))
    run.run(rows, core_driver, gen_vectors.Apb(script))
    return run


def reset_then(rows_low, stream):
    def driver(n, run):
        if n < rows_low:
            return gen_vectors.quiet_row(0)
        return stream(n, run)
    return driver


def test_first_input_after_release():
    def stream(n, run):
        return dict(gen_vectors.quiet_row(), rx_sample_valid=1, rx_sample=n)
    run = lane_run(60, reset_then(40, stream), gen_vectors.start())
    outputs = [(row[1] and row[3], row[2]) for row in run.core_rows]
    first = next(n for n, (valid, _) in enumerate(outputs) if valid)
    assert first == 40 + 3 + 8
    assert outputs[first][1] == 43


def test_latency_seven():
    def stream(n, run):
        row = gen_vectors.quiet_row()
        if n == 50:
            row.update(tx_sym_valid=1, tx_sym=0x1234, rx_sample_valid=1, rx_sample=0x7FF)
        if n == 53:
            row.update(rx_sample_valid=1, rx_sample=(-300) & 0xFFF)
        return row
    run = lane_run(70, reset_then(40, stream), gen_vectors.start())
    valid = [n for n, row in enumerate(run.core_rows) if row[1] and row[3]]
    assert valid == [58, 61]
    assert [run.core_rows[n][2] for n in (57, 58, 60, 61, 62)] == [0, 2047, 2047, -300, -300]


def test_error_latency_four():
    seen = {}

    def stream(n, run):
        row = gen_vectors.quiet_row()
        if n == 300:
            row.update(tx_sym_valid=1, tx_sym=0xFFFF)
        if n == 310:
            row.update(err_valid=1, err_sign=1)
        if n in (314, 315):
            seen[n] = run.lane.coefficient(0, 0)
        return row

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(step=0, delay=0, freeze=0))
    run = lane_run(320, reset_then(40, stream), script())
    assert run.lane.image["freeze"] == 0
    assert seen == {314: 0, 315: -15}


def test_start_state_does_not_reach_checked_rows():
    class Short(gen_vectors.Partial):
        rows = 600
    first = Short(101).run(lane_seed=1)
    second = Short(101).run(lane_seed=2)
    assert [row for row in first.core_rows if row[3]] == [row for row in second.core_rows if row[3]]
    assert [row for row in first.apb_rows if row[4]] == [row for row in second.apb_rows if row[4]]
    assert sum(row[3] for row in first.core_rows) == 598


def quiet_after_reset(n, run):
    return gen_vectors.quiet_row(int(n >= 40))


def mark(marks):
    return gen_vectors.wait(lambda m, run: marks.append(run.core_edges) or True)


def test_sum_enable_register():
    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.expect(REG_SUM_ENABLE, 0xFFFF)
        yield from gen_vectors.write(REG_SUM_ENABLE, 0xA5A51234, 0)
        yield from gen_vectors.expect(REG_SUM_ENABLE, 0x1234)
        yield from gen_vectors.write(REG_APPLY, 1, 0)
        yield from gen_vectors.write(REG_SUM_ENABLE, 0x0F0F, 1)
        yield from gen_vectors.expect(REG_SUM_ENABLE, 0x1234)
        yield from gen_vectors.poll(REG_APPLY, 1, 0)
    run = lane_run(400, quiet_after_reset, script())
    assert run.lane.image["sum_enable"] == 0x1234


def test_release_1_0_leaves_0x030_unmapped():
    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.read(REG_SUM_ENABLE, 1)
        yield from gen_vectors.write(REG_SUM_ENABLE, 0x1234, 1)
        yield from gen_vectors.configure(dict(freeze=0))
    run = lane_run(300, quiet_after_reset, script(), release=(1, 0))
    assert run.lane.image["sum_enable"] == 0xFFFF


def test_sum_bit_of_a_tile_that_starts_no_filter():
    lane = Lane(seed=4)
    masks = []
    for sum_enable in (0xFFFF, 0x2481, 0xFFFF & ~(1 << 8), 0xFF7F):
        lane.image = dict(reset_registers(), sum_enable=sum_enable)
        lane.derive()
        masks.append(int(lane.sum_mask @ (1 << np.arange(16))))
    assert masks == [0x2481, 0x2481, 0x2481, 0x2401]

    # a disabled filter stays out whatever its bit
    lane.image = dict(reset_registers(), enable=0xFFFF & ~(1 << 10), sum_enable=0xFFFF)
    lane.derive()
    assert int(lane.sum_mask @ (1 << np.arange(16))) == 0x2081


def left_out_run(sum_enable):
    # only tile 7 (NEXT 1) holds a coefficient, so with its bit clear every sample passes unchanged
    marks = []

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.coef_command(7, 0, 10 << 6)
        yield from gen_vectors.configure(dict(sum_enable=sum_enable))
        yield from mark(marks)

    def stream(n, run):
        row = gen_vectors.quiet_row(int(n >= 40))
        if n >= 40:
            row.update(tx_sym_valid=1, tx_sym=0xF << 4 | n % 16, rx_sample_valid=1, rx_sample=(n * 7) % 301)
        return row
    run = lane_run(700, stream, script())
    rows = run.core_rows
    later = [n for n in range(marks[0] + 8, len(rows)) if rows[n][1] and rows[n][3]]
    assert len(later) > 100
    return [(rows[n][2], rows[n - 8][0]["rx_sample"]) for n in later]


def test_left_out_filter_leaves_the_sample():
    left_out = left_out_run(0xFF7F)
    assert all(sample == received for sample, received in left_out)
    kept = left_out_run(0xFFFF)
    assert all(sample == cancel(received, 10 * 15) for sample, received in kept)


def test_sum_enable_changes_at_one_edge():
    masks = []

    def stream(n, run):
        masks.append(int(run.lane.sum_mask @ (1 << np.arange(16))))
        return gen_vectors.quiet_row(int(n >= 40))

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(sum_enable=0))
        yield from gen_vectors.configure(dict(sum_enable=0xFFFF))
    lane_run(700, stream, script())
    changes = [masks[n] for n in range(41, len(masks)) if masks[n] != masks[n - 1]]
    assert changes == [0, 0x2481]


def test_core_reset_reloads_sum_enable():
    images = []
    marks = []

    def stream(n, run):
        images.append(run.lane.image["sum_enable"])
        low = n < 40 or (marks and marks[0] + 20 <= n < marks[0] + 55)
        return gen_vectors.quiet_row(int(not low))

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(sum_enable=0xFBFF))
        yield from mark(marks)
        yield from gen_vectors.idle(10)
        yield from gen_vectors.poll(REG_APPLY, 1, 0)
        yield from gen_vectors.expect(REG_SUM_ENABLE, 0xFBFF)
    lane_run(900, stream, script())
    during = images[marks[0] + 25:marks[0] + 55]
    assert set(during) == {0xFFFF}
    assert images[-1] == 0xFBFF


def test_presetn_keeps_the_core_image():
    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(sum_enable=0xDFFF))
        yield ("reset", gen_vectors.APB_RESET_ROWS)
        yield from gen_vectors.expect(REG_SUM_ENABLE, 0xFFFF)
    run = lane_run(500, quiet_after_reset, script())
    assert run.lane.regs["sum_enable"] == 0xFFFF
    assert run.lane.image["sum_enable"] == 0xDFFF


def test_presetn_in_an_access_phase_completes_the_transfer():
    # PREADY is still high at the edge that the access phase meets, since the registered
    # reset alone decides it, so the APPLY write completes there and raises its request:
    # the core loads the programmed LOOP_DELAY while the registers read their reset values
    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(delay=9))
        _, pslverr = yield ("write", REG_APPLY, 1, "reset")
        assert pslverr == 0
        yield from gen_vectors.expect(gen_vectors.REG_LOOP_DELAY, 0)
        yield from gen_vectors.poll(REG_APPLY, 1, 0)
    run = lane_run(700, quiet_after_reset, script())
    rows = run.apb_rows
    fall = next(m for m in range(1, len(rows)) if rows[m - 1][0]["presetn"] and not rows[m][0]["presetn"])
    assert rows[fall][0]["psel"] and rows[fall][0]["penable"]
    assert not (rows[fall + 1][0]["psel"] and rows[fall + 1][0]["penable"])
    rise = next(m for m in range(fall, len(rows)) if rows[m][0]["presetn"])
    assert [row[2] for row in rows[fall:rise + 4]] == [1] + [0] * (rise - fall + 2) + [1]
    assert run.lane.image["delay"] == 9
    assert run.lane.regs["delay"] == 0


def test_core_reset_keeps_the_read_data():
    lane = Lane(seed=5)
    lane.core_rdata = 1234
    lane.rtop = 1
    lane.core_edge(lane.pclk_view())
    assert lane.core_rdata == 1234


def test_left_out_filter_runs_away_while_adapting():
    traffic = gen_vectors.Traffic(7, d_ext=3)
    values = []
    go = []

    def stream(n, run):
        if not go:
            return gen_vectors.quiet_row(int(n >= 40))
        return traffic.row(n, run)

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.configure(dict(step=3, delay=10, freeze=0))
        go.append(True)
        yield from gen_vectors.idle(40)
        yield from gen_vectors.configure(dict(sum_enable=0xFFFE))
        for _ in range(4):
            yield from gen_vectors.idle(20)
            values.append((yield from gen_vectors.coef_command(0, 1)))
    lane_run(2000, stream, script())

    # the echo tap keeps growing past its value in the loop (12 LSB, 768 << 6)
    assert values == sorted(values)
    assert values[-1] - values[0] > 20000
    assert values[-1] > 768 << 6


def test_lane_that_never_writes_sum_enable_matches_release_1_0():
    # config without its final read-back of every bit, which writes SUM_ENABLE
    class Short(gen_vectors.Config):
        rows = 2600
        read_back_patterns = False
    first = Short(111)
    first.release = (1, 0)
    second = Short(111)
    assert first.run(lane_seed=1).core_rows == second.run(lane_seed=1).core_rows


# drops the partial sums of a tile at the load that makes it effective, which gives the
# outputs that the map change would give without the sums held while disabled
class ClearedLane(Lane):
    def derive(self):
        before = getattr(self, "cfg_enable", None)
        super().derive()
        if before is not None:
            self.tiles.p[self.cfg_enable & ~before, :] = 0


def enabled_again(lane_class, tile):
    traffic = gen_vectors.Traffic(9, d_ext=3)
    go = []
    loads = []

    def stream(n, run):
        if run.lane.apply_ack and loads and not loads[-1][1]:
            loads.append((n - 1, 1))
        else:
            loads.append((None, run.lane.apply_ack))
        if not go:
            return gen_vectors.quiet_row(int(n >= 40))
        return traffic.row(n, run, int(n % 7 not in (2, 5)))

    def script():
        yield from gen_vectors.start()
        yield from gen_vectors.coef_command(tile, 0, COEF_MAX)
        go.append(True)
        yield from gen_vectors.idle(20)
        yield from gen_vectors.configure(dict(enable=0xFFFF & ~(1 << tile)))
        yield from gen_vectors.idle(10)
        yield from gen_vectors.configure(dict(enable=0xFFFF))
    run = LaneRun(lane_class(seed=3))
    run.run(1000, stream, gen_vectors.Apb(script()))
    edges = [edge for edge, _ in loads if edge is not None]
    return run, edges[-1]


def held_sum_outputs(tile):
    run, load = enabled_again(Lane, tile)
    cleared, _ = enabled_again(ClearedLane, tile)
    differ = [n - 1 for n, row in enumerate(run.core_rows) if row[1] and row[1:3] != cleared.core_rows[n][1:3]]
    symbols = [n for n, row in enumerate(run.core_rows) if row[0]["tx_sym_valid"]]
    return load, differ, symbols


def test_first_tile_enabled_again_adds_its_held_sum():
    # stage 5 adds the held sum at edges A + 1 to A + 3, so the outputs of the symbols
    # sampled at edges A - 4 to A - 2 carry it
    load, differ, symbols = held_sum_outputs(13)
    expected = [edge + 7 for edge in range(load - 4, load - 1) if edge in symbols]
    assert len(expected) >= 2
    assert differ == expected


def test_tile_joining_a_filter_passes_its_held_sum_down():
    # tile 5 adds tile 6's held sum at edges A + 2 and A + 3 with the symbols sampled at
    # edges A - 2 and A - 1, and the sum leaves tile 0 6 * TAPS - 1 valid symbols later
    load, differ, symbols = held_sum_outputs(6)
    taken = [symbols.index(edge) for edge in (load - 2, load - 1) if edge in symbols]
    expected = [symbols[index + 6 * TAPS - 1] + 7 for index in taken]
    assert len(expected) >= 1
    assert differ == expected


def main():
    failed = 0
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except (Exception, SystemExit):
            failed += 1
            print("FAIL  " + name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
