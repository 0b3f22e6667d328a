# ------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ------------------------------------------------------------------

import random
from fractions import Fraction

import pytest

import generate
import kasolite_model as model
from kasolite_model import Case, Command, MidWrite, PassSettings, Strobe, decode, edge_area, edge_walk, encode


def flat(xl, xr, bottom, top):
    return model.trapezoid(xl, xr, (bottom, bottom), (top, top))


def pixels_of(commands):
    return model.render(commands)[0]


# ------------------------------------------------------------------
# Link word
# ------------------------------------------------------------------
def test_field_positions():
    assert encode(Command(cmd=1)) == 1
    assert encode(Command(xl=1)) == 1 << 2
    assert encode(Command(xr=1)) == 1 << 20
    assert encode(Command(y0_bot=1)) == 1 << 38
    assert encode(Command(s_bot=-1)) == ((1 << 20) - 1) << 50
    assert encode(Command(i_bot=8191)) == 8191 << 70
    assert encode(Command(y0_top=4095)) == 4095 << 83
    assert encode(Command(s_top=-(1 << 19))) == 1 << 114
    assert encode(Command(i_top=1)) == 1 << 115


def test_decode_inverts_encode():
    rng = random.Random(3)
    for _ in range(200):
        word = rng.getrandbits(128)
        assert encode(decode(word)) == word


def test_command_kinds():
    assert Command(xl=0, xr=1).kind == "render"
    assert Command(xl=5, xr=5).kind == "discard"
    assert Command(xl=131072, xr=131072).kind == "discard"
    assert Command(xl=6, xr=5).kind == "drop"
    assert Command(xl=0, xr=131073).kind == "drop"
    assert Command(cmd=2, xl=0, xr=1).kind == "drop"
    assert Command(cmd=3).kind == "drop"
    assert Command(cmd=1, xl=9, xr=2).kind == "end"


def test_encoder_slopes():
    unit = model.trapezoid(0, 256, (0, 0), (0, 256))
    assert (unit.s_top, unit.i_top) == (32768, 256)
    assert (unit.s_bot, unit.i_bot) == (0, 8191)
    half = model.trapezoid(0, 512, (0, 0), (0, 256))
    assert (half.s_top, half.i_top) == (16384, 512)
    shallow = model.trapezoid(0, 131072, (0, 0), (0, 2048))
    assert (shallow.s_top, shallow.i_top) == (512, 8191)
    falling = model.trapezoid(0, 100, (0, 0), (1690, 100))
    assert falling.s_top == -521011 and falling.i_top == 16
    near = model.trapezoid(0, 128, (0, Fraction(4095, 2)), (2048, 2048))
    assert (near.s_bot, near.i_bot) == (524160, 16)
    with pytest.raises(ValueError):
        model.trapezoid(0, 128, (0, 2048), (2048, 2048))


# ------------------------------------------------------------------
# Edge walk and area
# ------------------------------------------------------------------
def test_edge_walk_spans():
    spans = edge_walk(100, 32768, 300, 900)
    assert [span[:2] for span in spans] == [(1, 212), (2, 256), (3, 132)]
    assert spans[0][2:] == (100, 312)
    assert spans[1][2:] == (312, 568)
    assert spans[2][2:] == (568, 700)


def test_edge_walk_wraps_and_clamps():
    spans = edge_walk(4095, (1 << 19) - 1, 0, 40 * 256)
    assert spans[0][2:] == (4095, 4095)
    negative = [span for span in spans if span[3] == -4096]
    assert negative
    first = negative[0][0]
    position = (4095 << 15) + ((1 << 19) - 1) * 256 * (first + 1)
    assert position >= 1 << 31
    assert model.wrap32(position) < 0


def test_full_and_empty_pixel():
    assert model.pixel_code(0, 131072) == 255
    assert model.pixel_code(0, 0) == 0
    assert pixels_of([flat(0, 256, 0, 256)])[0] == [255, 0, 0, 0, 0, 0, 0, 0]


def test_half_pixel_under_horizontal_edge():
    assert edge_area(128, 128, 8191, 256, 0) == 65536
    assert pixels_of([flat(0, 256, 0, 128)])[0][0] == 128


def test_diagonal_edge_through_pixel():
    assert edge_area(0, 256, 256, 256, 0) == 65536
    assert pixels_of([model.trapezoid(0, 256, (0, 0), (0, 256))])[0][0] == 128


def test_t0_t1_clamps():
    # steep edge entering at 25 and leaving at 89
    assert edge_area(-100, 300, 64, 256, 0) == 512 * (256 - 89) + (89 - 25) * 256
    # flat edge, t1 clamped to the width
    assert edge_area(0, 100, 8191, 256, 0) == 256 * 100
    # edge below the band, t0 and t1 both clamped
    assert edge_area(-300, -200, 8191, 256, 0) == 0
    # edge above the band, t0 = t1 = 0
    assert edge_area(300, 400, 8191, 256, 0) == 512 * 256
    # a flat edge close under the band top counts as rising at slope 1/32
    assert edge_area(251, 251, 8191, 256, 0) == 512 * (256 - 159) + 159 * 502


def test_crossing_edges_clamp_at_zero():
    assert model.pixel_code(100000, 20000) == 0
    crossing = pixels_of([model.trapezoid(0, 8 * 256, (0, 1024), (1024, 0))])
    assert crossing[0][:4] == [191, 255, 255, 191]
    assert crossing[7] == [0] * 8


def test_touched_rows_and_updates():
    assert list(model.touched_rows((512, 512), (512, 512))) == []
    assert list(model.touched_rows((600, 600), (600, 600))) == [2]
    assert list(model.touched_rows((-50, 20), (2047, 5000))) == list(range(8))
    pixels, updates = model.render([flat(0, 512, 600, 600)])
    assert updates == 2 and pixels[0] == [0] * 8


def test_saturation_of_stacked_coverage():
    pixels = pixels_of([flat(0, 256, 0, 200), flat(0, 256, 0, 200)])
    assert pixels[0][0] == 255
    pixels = pixels_of([flat(0, 256, 0, 2048)] * 3)
    assert pixels[0] == [255] * 8


def test_order_and_grouping_do_not_matter():
    rng = random.Random(11)
    commands = [model.trapezoid(xl, xl + 700, (rng.randint(0, 900), rng.randint(0, 900)),
                                (rng.randint(1000, 2048), rng.randint(1000, 2048)))
                for xl in (0, 0, 0, 300, 300, 900)]
    reference = pixels_of(commands)
    for _ in range(5):
        rng.shuffle(commands)
        assert pixels_of(commands) == reference


def test_code_sum_approximates_area():
    """Each trapezoid is within 3 codes per touched pixel of 255 times its exact area, and the
    sum over all of them within 0.1 percent."""
    rng = random.Random(5)
    error_total = exact_total = 0
    for _ in range(300):
        width = rng.choice((rng.randint(1, 300), rng.randint(1, 64 * 256)))
        xl = rng.randint(0, model.SEGMENT_WIDTH - width)
        bottom_left, top_left = sorted(rng.randint(0, 2048) for _ in range(2))
        bottom_right, top_right = sorted(rng.randint(0, 2048) for _ in range(2))
        if max(abs(bottom_right - bottom_left), abs(top_right - top_left)) > 15 * width:
            continue
        command = model.trapezoid(xl, xl + width, (bottom_left, bottom_right), (top_left, top_right))
        pixels, updates = model.render([command])
        exact = Fraction(width * (top_left - bottom_left + top_right - bottom_right), 2 * 65536) * 255
        error = sum(map(sum, pixels)) - exact
        assert abs(error) <= 3 * max(1, updates)
        error_total += error
        exact_total += exact
    assert abs(error_total) <= exact_total / 1000


# ------------------------------------------------------------------
# Stacks and render work
# ------------------------------------------------------------------
def test_stack_grouping():
    same = [flat(0, 1024, 0, 256)] * 5
    assert [len(item) for item in model.form_stacks(same)] == [4, 1]
    dropped = [same[0], Command(cmd=2), same[0]]
    assert [len(item) for item in model.form_stacks(dropped)] == [1, 1]
    assert [len(item) for item in model.form_stacks(dropped, gaps_close=False)] == [2]
    other = [same[0], flat(0, 1025, 0, 256), same[0]]
    assert [len(item) for item in model.form_stacks(other)] == [1, 1, 1]


def test_render_work_rules():
    assert model.render_work([flat(0, 256, 0, 256)]) == 2
    assert model.render_work([flat(0, 256, 0, 100)] * 4) == 4
    assert model.render_work([flat(0, 512, 0, 2048)]) == 4
    assert model.render_work([flat(0, 512, 0, 2048)] * 2) == 8
    assert model.render_work([flat(0, 512, 0, 256)] * 4) == 4


def test_review_render_work():
    rng = random.Random(1)
    assert model.render_work(generate.r1_pair()) == 26
    assert model.render_work(generate.r1_split()) == 66
    assert model.render_work(generate.r4_slabs(rng)) == 1536
    assert model.render_work(generate.thin_layers()) == 1024
    commands = generate.limit_segment(rng)
    assert model.render_work(commands) == 1792
    assert model.render(commands)[1] <= 6144


def test_joint_pairs():
    commands = generate.joint_pairs(random.Random(1))
    stacks = model.form_stacks(commands)
    assert len(stacks) == 511
    assert model.render_work(commands) == 1022
    assert all(0 < count <= model.COVERAGE_UNITS for item in stacks for count in model.stack_pixels(item))


def test_late_write_groups():
    stacks = model.form_stacks(generate.late_write_segment(random.Random(1)))
    assert all(len(model.stack_pixels(item)) == 1 for item in stacks)
    assert all(0 < model.stack_pixels(item)[0] <= model.COVERAGE_UNITS for item in stacks)
    columns = [item[0].xl >> 8 for item in stacks]
    for start in range(0, len(columns), 14):
        group = columns[start:start + 14]
        assert [column % 2 for column in group] == [0] * 4 + [1] * 3 + [0] * 3 + [1] * 4
        assert group[9] == group[3]


# ------------------------------------------------------------------
# Play-out
# ------------------------------------------------------------------
def test_unity_gain_full_code():
    for threshold_phase in range(4):
        assert model.lane_intensity(255, 255, 0, 128, 0, 0, threshold_phase, 0) == 63
    assert model.lane_intensity(0, 0, 0, 255, 0, 0, 0, 0) == 0
    assert model.lane_intensity(255, 255, 0, 255, 0, 3, 0, 0) == 63


def test_bayer_dither_phases():
    # level 8 lights the lane only where the threshold is 8 or more
    assert [model.lane_intensity(2, 0, 0, 128, 0, 0, phase, 0) for phase in range(4)] == [0, 1, 0, 1]
    assert [model.lane_intensity(2, 0, 0, 128, 0, 0, phase, 1) for phase in range(4)] == [1, 0, 1, 0]
    assert [model.lane_intensity(2, 0, 0, 128, 0, 0, phase, 2) for phase in range(4)] == [0, 1, 0, 1]
    assert [model.lane_intensity(2, 0, 0, 128, 0, 0, phase, 3) for phase in range(4)] == [1, 0, 1, 0]
    assert [model.lane_intensity(2, 0, 0, 128, row, 1, 0, 0) for row in range(4)] == [1, 0, 1, 0]


def test_blend_gain_rounding():
    # blend 8*200 + 8*100 = 2400, times 150 = 360000, level 703, threshold 0
    assert model.lane_intensity(200, 100, 8, 150, 0, 0, 0, 0) == 43
    assert model.lane_intensity(1, 0, 0, 8, 0, 0, 0, 0) == 0
    # product 256 rounds half up to level 1, and threshold 15 lifts it to 1
    assert model.lane_intensity(1, 0, 0, 16, 3, 0, 0, 0) == 1
    # blend 100, level 25, threshold 5
    assert model.lane_intensity(100, 0, 15, 128, 3, 3, 0, 0) == 1


def test_beam_word_examples():
    assert model.beam_word([63] * 8) == (1 << 48) - 1
    assert model.beam_word([1, 2, 3, 4, 5, 6, 7, 8]) == 0x207185103081
    pixels = model.empty_pixels()
    pixels[5] = [255, 0, 0, 0, 0, 0, 0, 128]
    gains = [generate.unity_gains()[0]] * model.GAIN_WORDS
    words = model.play_pass(pixels, (0,) * 8, 0, PassSettings(), False, gains)
    assert len(words) == 512
    assert words[5] == 63 | (((512 + 7) >> 4) << 42)
    assert words[6] == 0 and words[4] == 0
    reverse = model.play_pass(pixels, (0,) * 8, 0, PassSettings(), True, gains)
    assert reverse == words[::-1]


def test_edge_column_at_column_zero():
    pixels = model.empty_pixels()
    gains = generate.unity_gains()
    edge = (255,) * 8
    words = model.play_pass(pixels, edge, 1, PassSettings(8, 0, 0), False, gains)
    lanes = [(words[0] >> (6 * lane)) & 63 for lane in range(8)]
    thresholds = [model.BAYER[lane & 3][0] for lane in range(8)]
    assert lanes == [(510 + threshold) >> 4 for threshold in thresholds]
    assert words[1] == 0
    assert model.play_pass(pixels, edge, 1, PassSettings(0, 0, 0), False, gains)[0] == 0


def test_gain_row_and_zone():
    gains = [0] * model.GAIN_WORDS
    gains[2 * 64 + 3] = generate.gain_word([128] * 8)
    pixels = [[255] * 8 for _ in range(512)]
    words = model.play_pass(pixels, (255,) * 8, 2, PassSettings(), False, gains)
    assert [column for column, word in enumerate(words) if word] == list(range(24, 32))


# ------------------------------------------------------------------
# Strobes and registers
# ------------------------------------------------------------------
def small_case(strobes, midcfg=(), segments=2, config=()):
    commands = [[flat(256 * index, 256 * index + 512, 0, 2048)] for index in range(segments)]
    return Case(generate.link_words(commands), list(config), generate.unity_gains(),
                [Strobe(*item) for item in strobes], list(midcfg))


def test_strobe_errors_and_underruns():
    case = small_case([(0, 0), (1, 20), (0, 100), (0, 412), (0, 600), (0, 5), (0, 512), (0, 512),
                       (0, 512), (0, 512), (0, 512), (0, 512), (0, 512), (0, 10)], segments=2)
    result = model.run(case)
    kinds = "".join(outcome[0][0] for outcome in result.outcomes)
    assert kinds == "upeppepppppuuu"
    assert result.registers[model.UNDERRUNS] == 4
    assert result.registers[model.STROBE_ERRORS] == 2
    assert result.registers[model.EVENTS] == model.EVENT_UNDERRUN | model.EVENT_STROBE | model.EVENT_SEGMENT
    assert result.registers[model.SEGMENTS] == 2
    assert len(result.beam_words) == 8 * 512


def test_plays_file_names_each_pass():
    plan = [(1, 16)] + [(0, 512)] * 3
    case = small_case(plan, segments=1, config=[(model.PASS_ORDER, 0x72), (model.PASS_DIR, 0x5)])
    result = model.run(case)
    files = generate.case_files(case, result, {"render_limit": None})
    # order 0x72 plays passes 2, 0, 3, 1, and PASS_DIR 0x5 reverses passes 0 and 2
    assert files["plays.hex"] == ["00021", "00101", "00230", "00310"]
    assert len(files["expect.hex"]) == 512 * len(files["plays.hex"])


def test_order_latched_at_first_strobe():
    plan = [(1, 16)] + [(0, 512)] * 7
    midcfg = [MidWrite(1, model.PASS_ORDER, 0xE4), MidWrite(1, model.PASS_DIR, 0x0)]
    case = small_case(plan, midcfg, config=[(model.PASS_ORDER, 0x72), (model.PASS_DIR, 0xF)])
    result = model.run(case)
    assert [played.number for played in result.passes] == [2, 0, 3, 1, 0, 1, 2, 3]
    assert [played.reverse for played in result.passes] == [True] * 4 + [False] * 4


def test_pass_config_latched_at_each_strobe():
    plan = [(1, 16)] + [(0, 512)] * 3
    midcfg = [MidWrite(0, model.PASS_CFG0, 0x05), MidWrite(0, model.PASS_CFG0 + 4, 0x0A)]
    case = small_case(plan, midcfg, segments=1)
    result = model.run(case)
    assert [played.settings.offset for played in result.passes] == [0, 10, 0, 0]


def test_edge_column_follows_segments():
    plan = [(1, 16)] + [(0, 512)] * 7 + [(0, 800)] + [(0, 512)] * 3
    case = small_case(plan, [MidWrite(7, model.CTRL, 1)], segments=3)
    commands = [[flat(511 * 256, 512 * 256, 0, 2048)]] * 3
    case.link = generate.link_words(commands)
    result = model.run(case)
    edges = [played.edge for played in result.passes if played.position == 0]
    assert edges == [(0,) * 8, (255,) * 8, (0,) * 8]


def test_ambiguous_plan_is_refused():
    heavy = [flat(0, 131072, 0, 2048)] * 3
    case = Case(generate.link_words([heavy]), [], generate.unity_gains(), [Strobe(0, 3200)])
    with pytest.raises(model.AmbiguousPlan):
        model.run(case)


def test_stripe_start_inside_a_pass_is_refused():
    plan = [(1, 16)] + [(0, 512)] * 4
    case = small_case(plan, [MidWrite(3, model.CTRL, 1)], segments=2)
    with pytest.raises(ValueError):
        model.run(case)


def test_drop_count():
    words = generate.link_words([[flat(0, 256, 0, 256)]])
    words = [encode(Command(cmd=2)), encode(Command(xl=9, xr=3)), encode(Command(xl=4, xr=4))] + words
    result = model.run(Case(words))
    assert result.registers[model.DROP_COUNT] == 2
    assert result.registers[model.EVENTS] == model.EVENT_DROP | model.EVENT_SEGMENT
    assert result.segments[0].gaps == 3
