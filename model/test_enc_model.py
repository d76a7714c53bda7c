import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
from enc_model import TAPS, Lane, LaneRun, TileRun, cancel, level, lms, one_hot  # noqa: E402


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


def lane_run(rows, core_driver, script):
    run = LaneRun(Lane(seed=3))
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
