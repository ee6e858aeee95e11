import os
import random
import sys
from fractions import Fraction
from math import floor

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import compositor_model as model  # noqa: E402
import timeline  # noqa: E402

Q20 = 1 << 20


def warp_with(**values):
    warp = list(model.IDENTITY)
    for name, value in values.items():
        warp[model.COEFFICIENTS.index(name)] = value
    return tuple(warp)


# deadlines

def test_every_deadline_of_two_frames_with_a_fractional_band_interval():
    period = 10_000_000
    assert period % 512 != 0
    base = 0xFFFF_0000
    generator = model.DeadlineGenerator(base, period)
    for frame in range(2):
        for band in range(512):
            exact = base + frame * period + floor(Fraction(band * period, 512))
            assert generator.next() == (band, exact & model.MASK32)


def test_frame_base_written_during_a_frame_anchors_the_next_frame():
    period = 512 * 4800 + 171
    generator = model.DeadlineGenerator(1000, period)
    bands = [generator.next() for _ in range(100)]
    generator.write_frame_base(77_000_000)
    bands += [generator.next() for _ in range(412 + 3)]
    assert bands[511] == (511, 1000 + 511 * period // 512)
    assert bands[512] == (0, 77_000_000)
    assert bands[514] == (2, 77_000_000 + 2 * period // 512)
    for _ in range(509):
        generator.next()
    assert generator.next() == (0, 77_000_000 + period)


def test_band_0_that_takes_frame_base_leaves_nothing_waiting():
    period = 512 * 2_000_000
    generator = model.DeadlineGenerator(1000, period)
    bands = [generator.next() for _ in range(512)]
    generator.write_frame_base(50_000_000)
    generator.write_frame_base(50_003_000)
    bands += [generator.next() for _ in range(513)]
    assert bands[512] == (0, 50_003_000)
    assert bands[1024] == (0, 50_003_000 + period)


def test_frame_base_written_after_the_enable_is_taken_by_its_band_0():
    period = 512 * 9000 + 5
    generator = model.DeadlineGenerator(7000, period)
    generator.write_frame_base(90_000)
    bands = [generator.next() for _ in range(513)]
    assert bands[0] == (0, 90_000)
    assert bands[511] == (511, 90_000 + 511 * period // 512)
    assert bands[512] == (0, 90_000 + period)


def test_frame_base_written_after_band_0_waits_for_the_next_frame():
    period = 512 * 9000 + 5
    generator = model.DeadlineGenerator(7000, period)
    bands = [generator.next()]
    generator.write_frame_base(90_000_000)
    bands += [generator.next() for _ in range(512)]
    assert bands[0] == (0, 7000)
    assert bands[1] == (1, 7000 + period // 512)
    assert bands[512] == (0, 90_000_000)


def exact_frame(base, period):
    return [(band, (base + floor(Fraction(band * period, 512))) & model.MASK32) for band in range(512)]


def test_frame_period_write_takes_effect_from_band_1_of_the_next_frame():
    old = 512 * 9000 + 171
    new = 512 * 9100 + 317
    base = 3_000_000
    generator = model.DeadlineGenerator(base, old)
    bands = [generator.next() for _ in range(200)]
    generator.write_frame_period(new)
    bands += [generator.next() for _ in range(512 + 512 + 1 - 200)]
    assert bands[:512] == exact_frame(base, old)
    assert bands[512] == (0, base + old)
    assert bands[512:1024] == exact_frame(base + old, new)
    assert bands[1024] == (0, base + old + new)


def test_frame_period_write_after_band_0_waits_for_the_frame_after():
    periods = [512 * 4000 + 1, 512 * 5000 + 511, 512 * 4500 + 256]
    base = 0xFFFF_F000
    generator = model.DeadlineGenerator(base, periods[0])
    bands = [generator.next() for _ in range(515)]
    generator.write_frame_period(periods[1])
    generator.write_frame_period(periods[2])
    bands += [generator.next() for _ in range(3 * 512 - 515)]
    assert bands[:512] == exact_frame(base, periods[0])
    assert bands[512:1024] == exact_frame(base + periods[0], periods[0])
    assert bands[1024:] == exact_frame(base + 2 * periods[0], periods[2])


def test_no_residue_across_frames_after_period_writes():
    base = 1000
    period = 512 * 777 + 333
    generator = model.DeadlineGenerator(base, period)
    start = base
    rng = random.Random(3)
    for _ in range(4):
        bands = [generator.next() for _ in range(300)]
        written = 512 * rng.randint(700, 900) + rng.randint(0, 511)
        generator.write_frame_period(written)
        bands += [generator.next() for _ in range(212)]
        assert bands == exact_frame(start, period)
        start += period
        period = written


def test_frame_base_and_frame_period_written_in_one_frame():
    generator = model.DeadlineGenerator(0, 512 * 100)
    for _ in range(10):
        generator.next()
    generator.write_frame_base(5_000_000)
    generator.write_frame_period(512 * 100 + 7)
    bands = [generator.next() for _ in range(502 + 513)]
    assert bands[502] == (0, 5_000_000)
    assert bands[503:1014] == exact_frame(5_000_000, 512 * 100 + 7)[1:]
    assert bands[1014] == (0, 5_000_000 + 512 * 100 + 7)


def test_pick_takes_earliest_released_deadline_across_wrap():
    entries = [None] * 16
    entries[3] = (1, 0x0000_0010)
    entries[7] = (2, 0xFFFF_FFF0)
    entries[9] = (3, 0xFFFF_FFF0)
    assert model.pick(entries, 0x20, 0) == 7
    assert model.pick(entries, 0xFFFF_FFF0, 0) == 7
    assert model.pick(entries, 0xFFFF_FFEF, 0) is None
    assert model.pick(entries, 0xFFFF_FFE0, 0x10) == 7


def test_pick_leaves_out_band_0_while_held():
    entries = [None] * 16
    entries[2] = (0, 0x100)
    entries[5] = (0, 0x080)
    entries[6] = (33, 0x200)
    assert model.pick(entries, 0x300, 0) == 5
    assert model.pick(entries, 0x300, 0, zero_held=True) == 6
    entries[6] = None
    assert model.pick(entries, 0x300, 0, zero_held=True) is None


def picked_band(removal, valid_from):
    """The band that the Timeline picks, and its pick against the release of
    band 33, when band 0, due one cycle earlier, is removed in the given cycle
    (or never) and band 33 is valid from the given cycle."""
    registers = dict(model.RESET_VALUES)
    registers["RELEASE_LEAD"] = registers["CUTOFF_LEAD"] + 2
    release = 50_000
    deadline = release + registers["RELEASE_LEAD"]
    line = timeline.Timeline(registers, lambda plan: model.zero_mesh())
    line.entries = [timeline.Entry(100, 0, deadline - 1, removed=removal), timeline.Entry(valid_from, 33, deadline)]
    plan = line.run(100, release + 20_000, 1, resident=list(range(0, 8)), overlay_resident=[0, 1, 66, 67])[0]
    return plan.band, plan.pick - release


def test_entry_removed_in_the_cycle_of_its_release_is_left_out_of_the_pick():
    assert picked_band(None, 100) == (0, -1)
    assert picked_band(50_000, 100) == (0, -1)
    assert picked_band(49_999, 100) == (33, 0)
    assert picked_band(49_998, 100) == (33, 0)
    assert picked_band(49_998, 50_001) == (33, 1)


def test_pose_to_pixel_for_bands_picked_late():
    assert [timeline.pose_to_pixel(k) for k in (0, 1, 2, 3, 6, 14, 20, 64)] == [24, 23, 22, 21, 21, 21, 21, 21]


def bound_band(warp, mesh, max_age=1000):
    registers = dict(model.RESET_VALUES, POSE_MAX_AGE=max_age)
    return model.band_outcome(0, 12_200, 12_000, table((1, 100, warp)), registers, model.IDENTITY, mesh)


def test_pose_to_pixel_holds_whatever_the_warp_and_the_mesh():
    zero = model.zero_mesh()
    # 1,088 pixels from node column 1 on add 8.5 pixels per output pixel in the first cell
    steep = [(0, 17408 if node % 17 else 0) for node in range(model.MESH_NODES)]
    # mesh, scale and distance of the luma source columns of pixels 0 and 1 (pixels)
    for mesh, scale, spread in ((zero, 7.5, 7.5), (zero, -8.0, 8.0), (steep, 7.5, 16.0), (steep, -7.5, 1.0),
                                (steep, 0x7FFFFF / Q20, 16.4375)):
        warp = warp_with(a=int(scale * Q20), c=1000 * 1024)
        u4, _ = model.band_coordinates(warp, mesh, 0)
        assert abs(int(u4[0, 1]) - int(u4[0, 0])) == int(spread * 16)
        assert timeline.latency_exception(bound_band(warp, mesh)) is None
    assert timeline.latency_exception(bound_band(W1, zero, max_age=50)) == "binds through case b"


def test_band_0_takes_a_commit_only_from_18_cycles_after_it():
    executed = 0xFFFF_FFC0
    picks = [(executed + d) & model.MASK32 for d in (-1, 0, 3, 17, 18, 19, 100_000)]
    assert [timeline.takes_commit(executed, pick) for pick in picks] == [False, False, False, False, True, True,
                                                                         True]
    assert [timeline.zero_held(pick, executed) for pick in picks] == [True, True, True, True, False, False, False]
    assert timeline.zero_held(executed, None)


def first_band_0(entries, committed, loaded=False, exact=True):
    """Pick and swap of the first band that the Timeline picks, before the
    first commit after reset has taken effect unless loaded."""
    registers = dict(model.RESET_VALUES)
    line = timeline.Timeline(registers, lambda plan: model.zero_mesh())
    line.entries = entries
    line.mesh_loaded = loaded
    line.committed = committed
    line.commit_exact = exact
    plans = line.run(100, 60_000, 1, resident=list(range(0, 8)), overlay_resident=[0, 1, 66, 67])
    return [(plan.band, plan.pick, plan.swap) for plan in plans]


def test_band_0_waits_for_the_first_commit_after_reset():
    deadline = 30_000
    released = deadline - model.RESET_VALUES["RELEASE_LEAD"]
    # no commit: band 0 is never picked, band 33 is
    assert first_band_0([timeline.Entry(100, 0, deadline)], None) == []
    assert first_band_0([timeline.Entry(100, 0, deadline), timeline.Entry(100, 33, deadline + 10)], None)[0][:2] == \
        (33, released + 10)
    # a commit after the release holds band 0 to E + 18, where it takes the commit
    assert first_band_0([timeline.Entry(100, 0, deadline)], released + 500) == [(0, released + 518, True)]
    # a commit 18 or more cycles before the release, or a mesh already loaded, holds nothing
    assert first_band_0([timeline.Entry(100, 0, deadline)], released - 18) == [(0, released, True)]
    assert first_band_0([timeline.Entry(100, 0, deadline)], released - 17, loaded=True) == [(0, released, False)]
    assert first_band_0([timeline.Entry(100, 0, deadline)], None, loaded=True) == [(0, released, False)]


def test_band_0_next_to_an_untimed_commit_is_rejected():
    deadline = 30_000
    released = deadline - model.RESET_VALUES["RELEASE_LEAD"]
    with pytest.raises(timeline.ScenarioError):
        first_band_0([timeline.Entry(100, 0, deadline)], released + 500, exact=False)
    with pytest.raises(timeline.ScenarioError):
        first_band_0([timeline.Entry(100, 0, deadline)], released - 100, loaded=True, exact=False)
    assert first_band_0([timeline.Entry(100, 0, deadline)], released - 1000, exact=False) == [(0, released, True)]


# binding

def table(*samples):
    t = model.PoseTable()
    for arrival, stamp, warp in samples:
        t.add(arrival, stamp, warp)
    return t.samples


W1 = warp_with(c=100)
W2 = warp_with(c=200)
PREVIOUS = warp_with(c=-7)


def bind(samples, cutoff=10_000, max_age=1000, interval=500, horizon=300):
    return model.bind_pose(samples, cutoff, max_age, interval, horizon, PREVIOUS)


def test_binding_normal_and_reuse_of_the_newest_sample():
    samples = table((1, 9500, W1))
    assert bind(samples).case == "normal"
    assert bind(samples).warp == W1
    assert bind(samples, cutoff=10_500).case == "normal"


def test_sample_stamped_after_the_cutoff_is_not_used():
    samples = table((1, 9900, W1), (2, 10_001, W2))
    assert bind(samples).warp == W1
    assert bind(table((1, 10_000, W2))).warp == W2


def test_fallback_cases():
    assert bind([]).case == "c" and bind([]).warp == PREVIOUS and bind([]).reuse
    stale = table((1, 8000, W1))
    assert bind(stale).case == "b" and bind(stale).warp == W1 and not bind(stale).reuse
    equal = table((1, 8000, W1), (2, 8000, W2))
    assert bind(equal).case == "d" and bind(equal).warp == PREVIOUS
    wide = table((1, 7000, W1), (2, 8000, W2))
    assert bind(wide).case == "d"
    step = table((1, 7600, W1), (2, 8000, W2))
    result = bind(step)
    assert result.case == "a" and result.fallback and not result.reuse


def test_equal_stamps_later_arrival_is_newer():
    samples = table((1, 9900, W1), (2, 9900, W2))
    assert bind(samples).warp == W2


def test_decreasing_stamps_by_arrival_extrapolate_by_stamp_order():
    samples = table((1, 8000, W1), (2, 7800, W2))
    result = bind(samples)
    h = min(10_000 - 8000, 300)
    r = h * 4096 // 200
    assert result.case == "a"
    assert result.warp[2] == 100 + (((100 - 200) * r) >> 12)


def test_extrapolation_ratio_and_coefficients_saturate():
    newest = (0, 0x7FFFFF, 0, 0, Q20, 0)
    older = (Q20, -0x800000, 0, 0, Q20, 0)
    warp = model.extrapolate(older, newest, 1000, 1001, 50_000, 6000)
    assert warp[0] == -0x800000
    assert warp[1] == 0x7FFFFF
    assert warp[4] == Q20
    assert model.extrapolate(older, newest, 0, 4096, 4096 + 100, 100)[0] == (-Q20 * 100) >> 12


def test_table_keeps_eight_samples_by_arrival():
    t = model.PoseTable()
    for i in range(10):
        t.add(i, 1000 + i, warp_with(c=i))
    assert [p.stamp for p in t.samples] == list(range(1002, 1010))
    assert [p.stamp for p in t.visible(9)] == list(range(1002, 1008))


# rows

def test_row_range_identity_and_envelope():
    mesh = model.zero_mesh()
    rows = model.row_range(model.IDENTITY, 10, mesh)
    assert (rows.luma_low, rows.luma_high, rows.chroma_low, rows.chroma_high) == (40, 44, 20, 22)
    assert not rows.envelope_clamp
    tall = model.row_range(warp_with(e=int(2.2 * Q20), f=-int(9.3 * 1024)), 2, mesh)
    assert tall.envelope_clamp and tall.luma_high - tall.luma_low == 7 and tall.chroma_high - tall.chroma_low == 3
    top = model.row_range(warp_with(f=-5 * 1024), 0, mesh)
    assert top.luma_low == 0 and top.chroma_low == 0
    bottom = model.row_range(model.IDENTITY, 511, mesh)
    assert bottom.luma_high == 2047 and bottom.chroma_high == 1023


def test_row_range_with_an_odd_first_row_is_capped_one_row_lower():
    mesh = model.zero_mesh()
    rolled = model.row_range(warp_with(d=0x1000, f=0x464), 8, mesh)
    assert (rolled.luma_low, rolled.luma_high, rolled.chroma_low, rolled.chroma_high) == (33, 39, 16, 19)
    assert rolled.envelope_clamp
    even = model.row_range(warp_with(d=0x1000, f=0x064), 8, mesh)
    assert (even.luma_low, even.luma_high, even.envelope_clamp) == (32, 39, True)
    # an odd range that ends at Llo + 7 without the cap
    seven = model.row_range(warp_with(d=1640, f=0x464), 7, mesh)
    assert (seven.luma_low, seven.luma_high, seven.chroma_low, seven.chroma_high) == (29, 35, 14, 17)
    six = model.row_range(warp_with(d=600, f=0x464), 7, mesh)
    assert (six.luma_low, six.luma_high, six.envelope_clamp) == (29, 34, False)


def test_row_range_uses_mesh_rows_of_the_band():
    mesh = list(model.zero_mesh())
    mesh[17 * 1 + 3] = (-24, 0)
    mesh[17 * 2 + 5] = (8, 0)
    rows = model.row_range(model.IDENTITY, 32, mesh)
    assert (rows.luma_low, rows.luma_high, rows.envelope_clamp) == (126, 132, False)
    rows = model.row_range(model.IDENTITY, 0, mesh)
    assert (rows.luma_low, rows.luma_high) == (0, 4)
    rows = model.row_range(model.IDENTITY, 64, mesh)
    assert (rows.luma_low, rows.luma_high) == (256, 260)


def test_start_bounds_clamp_blank_and_camera_only():
    rows = model.RowRange(16, 20, 8, 10, False)
    bounds = model.start_bounds(rows, 4, lambda r: r <= 18, lambda r: r <= 9, lambda r: True)
    assert bounds.luma_high == 18 and bounds.chroma_high == 9 and bounds.residency_clamp
    bounds = model.start_bounds(rows, 4, lambda r: r != 16, lambda r: True, lambda r: r != 9)
    assert bounds.luma_blank and not bounds.chroma_blank and bounds.camera_only and not bounds.overlay_enable
    bounds = model.start_bounds(rows, 4, lambda r: True, lambda r: True, lambda r: True)
    assert not bounds.residency_clamp and not bounds.camera_only


def test_hold_rule_compares_rows_modulo_their_range():
    slots = [None] * 8
    slots[2046 % 8] = 2046
    floors = model.hold_floor(0, 2)
    assert floors == (2046, 1023, 0)
    assert not model.camera_row_writable(2046 + 8 - 2048, slots, [None] * 4, floors)
    slots[6] = 2038
    assert model.camera_row_writable(6, slots, [None] * 4, floors)
    assert model.camera_row_writable(6, slots, [None] * 4, None)
    overlay = [1020, None, None, None]
    assert model.overlay_row_writable(0, overlay, (0, 0, 1021))
    assert not model.overlay_row_writable(0, overlay, (0, 0, 1020))


# pixel path

def scalar_pixel(seed, band, warp, mesh, bounds, x, i):
    """Straight transcription of the pixel formulas for one pixel."""
    a, b, c, d, e, f = warp
    y = 4 * band + i
    k, fx, j, fy = x >> 7, x & 127, y >> 7, y & 127

    def node(kk, jj):
        return mesh[17 * jj + kk]

    mx = sum(node(kk, jj)[1] * wx * wy for kk, wx in ((k, 128 - fx), (k + 1, fx))
             for jj, wy in ((j, 128 - fy), (j + 1, fy)))
    my = sum(node(kk, jj)[0] * wx * wy for kk, wx in ((k, 128 - fx), (k + 1, fx))
             for jj, wy in ((j, 128 - fy), (j + 1, fy)))
    u4 = (a * x + b * y + (c << 10) + (mx << 2)) >> 16
    v4 = (d * x + e * y + (f << 10) + (my << 2)) >> 16
    uc = min(max(u4, 0), 2047 * 16)
    col0, fxl = uc >> 4, uc & 15
    col1 = col0 + 1 if fxl else col0
    vc = min(max(v4, bounds.luma_low * 16), bounds.luma_high * 16)
    row0, fyl = vc >> 4, vc & 15
    row1 = row0 + 1 if fyl else row0

    def luma(r, cc):
        return int(model.luma_pixel(seed, r, cc))

    def lerp(p00, p01, p10, p11, wx, wy):
        h0 = p00 * (16 - wx) + p01 * wx
        h1 = p10 * (16 - wx) + p11 * wx
        return (h0 * (16 - wy) + h1 * wy + 32) >> 6

    y10 = 0 if bounds.luma_blank else lerp(luma(row0, col0), luma(row0, col1), luma(row1, col0),
                                           luma(row1, col1), fxl, fyl)
    u2 = uc >> 1
    ccol0, fxc = u2 >> 4, u2 & 15
    ccol1 = min(ccol0 + 1 if fxc else ccol0, 1023)
    v2 = min(max(v4 >> 1, bounds.chroma_low * 16), bounds.chroma_high * 16)
    crow0, fyc = v2 >> 4, v2 & 15
    crow1 = crow0 + 1 if fyc else crow0

    def chroma(r, cc):
        cb, cr = model.chroma_pair(seed, r, cc)
        return int(cb), int(cr)

    taps = [chroma(crow0, ccol0), chroma(crow0, ccol1), chroma(crow1, ccol0), chroma(crow1, ccol1)]
    if bounds.chroma_blank:
        cb10 = cr10 = 512
    else:
        cb10 = lerp(*[t[0] for t in taps], fxc, fyc)
        cr10 = lerp(*[t[1] for t in taps], fxc, fyc)
    cb, cr = cb10 - 512, cr10 - 512
    rgb = [min(max(y10 + ((1613 * cr + 512) >> 10), 0), 1023),
           min(max(y10 - ((192 * cb + 479 * cr + 512) >> 10), 0), 1023),
           min(max(y10 + ((1900 * cb + 512) >> 10), 0), 1023)]
    overlay = [int(v) for v in model.overlay_pixel(seed, (y >> 1) % 1024, x >> 1)]
    alpha = overlay[3] + (overlay[3] >> 7) if bounds.overlay_enable else 0
    out = []
    for camera, o8 in zip(rgb, overlay[:3]):
        o10 = (o8 << 2) | (o8 >> 6)
        out.append((camera * (256 - alpha) + o10 * alpha + 128) >> 8)
    return out


@pytest.mark.parametrize("case", range(4))
def test_vector_pixel_path_matches_scalar_formulas(case):
    rng = random.Random(case)
    mesh = [(rng.randint(-20, 20), rng.randint(-40, 40)) for _ in range(model.MESH_NODES)]
    band = rng.randint(0, 511)
    warp = (int(rng.uniform(0.9, 1.1) * Q20), rng.randint(-20000, 20000), rng.randint(-20000, 20000),
            rng.randint(-300, 300), int(rng.uniform(0.9, 1.1) * Q20), (4 * band) * 1024 // 10)
    rows = model.row_range(warp, band, mesh)
    bounds = model.full_bounds(rows)
    if case == 2:
        bounds.luma_blank = True
        bounds.overlay_enable = False
    if case == 3:
        bounds.chroma_blank = True
        bounds.luma_high = bounds.luma_low + 1
    seed = 0x1000 + case
    pixels = model.band_pixels(seed, band, warp, mesh, bounds)
    for _ in range(40):
        x = rng.randint(0, 2047)
        i = rng.randint(0, 3)
        assert list(pixels[i, x]) == scalar_pixel(seed, band, warp, mesh, bounds, x, i)


def test_right_chroma_tap_stays_on_the_last_pair():
    mesh = model.zero_mesh()
    warp = warp_with(c=int(5.3 * 1024))
    bounds = model.full_bounds(model.row_range(warp, 9, mesh))
    pixels = model.band_pixels(11, 9, warp, mesh, bounds)
    for x in (2040, 2042, 2047):
        assert list(pixels[1, x]) == scalar_pixel(11, 9, warp, mesh, bounds, x, 1)
    u4, _ = model.band_coordinates(warp, mesh, 9)
    u2 = min(int(u4[1, 2042]), 2047 * 16) >> 1
    assert u2 >> 4 == 1023 and u2 & 15 != 0


def test_identity_warp_reproduces_the_source_grey_level():
    seed = 5
    mesh = model.zero_mesh()
    bounds = model.full_bounds(model.row_range(model.IDENTITY, 3, mesh))
    bounds.overlay_enable = False
    pixels = model.band_pixels(seed, 3, model.IDENTITY, mesh, bounds)
    luma = int(model.luma_pixel(seed, 12, 100))
    cb, cr = (int(v) for v in model.chroma_pair(seed, 6, 50))
    y10, cb10, cr10 = 4 * luma, 4 * cb, 4 * cr
    red = min(max(y10 + ((1613 * (cr10 - 512) + 512) >> 10), 0), 1023)
    assert pixels[0, 100, 0] == red


def test_beat_packing_and_raster_order():
    mesh = model.zero_mesh()
    bounds = model.full_bounds(model.row_range(model.IDENTITY, 7, mesh))
    pixels = model.band_pixels(9, 7, model.IDENTITY, mesh, bounds)
    beats = model.band_beats(9, 7, model.IDENTITY, mesh, bounds)
    assert beats.shape == (4096,)
    beat = int(beats[2 * 1024 + 37])
    left = pixels[2, 74]
    right = pixels[2, 75]
    assert beat & ((1 << 30) - 1) == int(left[0]) << 20 | int(left[1]) << 10 | int(left[2])
    assert (beat >> 30) & ((1 << 30) - 1) == int(right[0]) << 20 | int(right[1]) << 10 | int(right[2])
    assert beat >> 60 == 0


def test_pose_beats():
    warp = (0x123456, -1, 0x7FFFFF, -0x800000, 0x100000, 0x000ABC)
    beats = model.pack_pose(warp, 0xDEADBEEF)
    assert beats[0] == 0x123456 | 0xFFFFFF << 24 | 0xBEEF << 48
    assert beats[1] == 0x7FFFFF | 0x800000 << 24 | 0xDEAD << 48
    assert beats[2] == 0x100000 | 0x000ABC << 24


def test_content_hash_matches_a_plain_integer_version():
    def lowbias32(x):
        x ^= x >> 16
        x = (x * 0x7FEB352D) & 0xFFFFFFFF
        x ^= x >> 15
        x = (x * 0x846CA68B) & 0xFFFFFFFF
        return x ^ (x >> 16)

    for value in (0, 1, 0x12345678, 0xFFFFFFFF):
        assert int(model.mix32(value)) == lowbias32(value)
    beats = model.camera_row_beats(3, 10)
    assert len(beats) == 512
    assert beats[0] & 0xFF == int(model.luma_pixel(3, 10, 0))
    assert (beats[256] >> 24) & 0xFF == int(model.chroma_pair(3, 5, 1)[1])
    assert len(model.camera_row_beats(3, 11)) == 256
    assert len(model.overlay_row_beats(3, 4)) == 512


def test_counters_wrap_and_count_a_band():
    counters = model.Counters()
    counters.values["LATE_COUNT"] = model.MASK32
    result = model.BandResult(0, 0, 0, model.Binding(model.IDENTITY, True, True, "c"),
                              model.RowRange(0, 7, 0, 3, True),
                              model.StartBounds(0, 5, 0, 3, residency_clamp=True, camera_only=True))
    model.count_band(counters, result, late=True)
    assert counters.values == {"BANDS_DONE": 1, "LATE_COUNT": 0, "FALLBACK_COUNT": 1, "REUSE_COUNT": 1,
                               "ENVELOPE_CLAMP_COUNT": 1, "RESIDENCY_CLAMP_COUNT": 1, "CAMERA_ONLY_COUNT": 1}
