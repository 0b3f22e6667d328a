# ------------------------------------------------------------------
# coverage_exact.py
# Pixel codes against the exactly rounded trapezoid area
# ------------------------------------------------------------------
# Usage: python3 coverage_exact.py --model MODEL.py --out DIR [--seed N] [--random-segments N]
# The files in DIR are the vectors of checks/coverage_exact_tb.sv.

import argparse
import importlib.util
import math
import pathlib
import random
import sys
from fractions import Fraction

SLOPE_ONE = 1 << 15
COLUMN    = 256
SHOWN     = 12


def load_model(path):
    spec = importlib.util.spec_from_file_location("kasolite_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ==================================================================
# Exact area
# ==================================================================
# Each edge is the line through y0 at xl with the slope field over 2^15, in 1/256 pixel.
def edge_height(y0, slope, xl, x):
    return y0 + Fraction(slope, SLOPE_ONE) * (x - xl)


def columns_of(command):
    return range(command.xl // COLUMN, (command.xr - 1) // COLUMN + 1)


def crossing(y0, slope, xl, level):
    if slope == 0:
        return None
    return xl + Fraction(level - y0, 1) * SLOPE_ONE / slope


def exact_area(command, column, row):
    """Area of the trapezoid inside pixel (column, row), in (1/256 pixel)^2."""
    x0 = max(command.xl, COLUMN * column)
    x1 = min(command.xr, COLUMN * column + COLUMN)
    if x1 <= x0:
        return Fraction(0)
    low, high = COLUMN * row, COLUMN * row + COLUMN

    def bottom(x):
        return edge_height(command.y0_bot, command.s_bot, command.xl, x)

    def top(x):
        return edge_height(command.y0_top, command.s_top, command.xl, x)

    def inside(x):
        return max(Fraction(0), min(top(x), high) - max(bottom(x), low))

    # The integrand is linear between the points where an edge meets a band limit or the edges meet.
    points = {Fraction(x0), Fraction(x1)}
    for y0, slope in ((command.y0_bot, command.s_bot), (command.y0_top, command.s_top)):
        for level in (low, high):
            point = crossing(y0, slope, command.xl, level)
            if point is not None and x0 < point < x1:
                points.add(point)
    if command.s_top != command.s_bot:
        point = command.xl + Fraction(command.y0_bot - command.y0_top) * SLOPE_ONE / (command.s_top - command.s_bot)
        if x0 < point < x1:
            points.add(point)
    points = sorted(points)
    return sum((right - left) * (inside(left) + inside(right)) / 2 for left, right in zip(points, points[1:]))


def exact_code(command, column, row):
    return math.floor(exact_area(command, column, row) * 255 / 65536 + Fraction(1, 2))


def exact_pixels(model, commands):
    pixels = model.empty_pixels()
    for command in commands:
        if command.kind != "render":
            continue
        for column in columns_of(command):
            for row in range(model.ROWS):
                pixels[column][row] = min(255, pixels[column][row] + exact_code(command, column, row))
    return pixels


# ==================================================================
# Cases
# ==================================================================
class Segment:
    def __init__(self, name, columns):
        self.name = name
        self.columns = columns
        self.cases = []
        self.next_column = 0

    def add(self, label, build, columns):
        """Places a case of the given column count after the last one, one empty column apart."""
        first = self.next_column
        if first + columns > self.columns:
            raise ValueError(f"segment {self.name} is full at case {label}")
        self.cases.append((label, build(first)))
        self.next_column = first + columns + 1

    def put(self, label, command):
        """Keeps a case where its sides lie, with the next case after it."""
        if command.xl // COLUMN < self.next_column:
            raise ValueError(f"case {label} of segment {self.name} meets the case before it")
        self.cases.append((label, command))
        self.next_column = max(self.next_column, (command.xr - 1) // COLUMN + 1)


def flat(model, xl, xr, bottom, top):
    return model.Command(model.TRAPEZOID, xl, xr, bottom, 0, 8191, top, 0, 8191)


def sliver_segment(model):
    """The failing cases of the bottom and top edges 1/256 to 8/256 pixel below a row's top."""
    segment = Segment("slivers", model.COLUMNS)
    segment.put("flat sliver 4/256 high in column 3", flat(model, 768, 1024, 252, 256))
    segment.add("rectangle 768 to 1020", lambda first: flat(model, 256 * first, 256 * first + 256, 768, 1020), 1)
    spans = (("full column", 0, 256, 1), ("partial column", 40, 190, 1), ("three columns", 100, 572, 3))
    for depth in range(1, 9):
        row = depth % 8
        row_top = 256 * row + 256
        for span_name, start, end, columns in spans:
            edges = (
                ("bottom edge, top at the row top", row_top - depth, row_top),
                ("bottom edge, top one row up", row_top - depth, min(2048, row_top + 256)),
                ("top edge, bottom at the row bottom", row_top - 256, row_top - depth),
                ("top edge, bottom one row down", max(0, row_top - 512), row_top - depth),
            )
            for edge_name, bottom, top in edges:
                segment.add(f"{edge_name}, {depth}/256 below row {row}, {span_name}",
                            lambda first, s=start, e=end, b=bottom, t=top: flat(model, 256 * first + s, 256 * first + e, b, t),
                            columns)
    return segment


def sloped_segment(model):
    """The sloped failing case, both edges rising and falling through rows at several slopes, and
    the steepest slope fields."""
    segment = Segment("sloped", model.COLUMNS)
    slopes = (Fraction(1, 64), Fraction(1, 16), Fraction(1, 4), Fraction(1, 2), Fraction(1), Fraction(3),
              Fraction(31, 2))
    for slope in slopes:
        width = max(32, min(3 * COLUMN, int(1200 / slope)))
        for sign in (1, -1):
            for offset in (0, 77):
                bottom = 200 if sign > 0 else 1400

                def build(first, s=sign * slope, o=offset, w=width, b=bottom):
                    xl = COLUMN * first + o
                    return model.trapezoid(xl, xl + w, (b, b + s * w), (b + 600, b + 600 + 3 * s * w / 4))

                segment.add(f"slope {sign * slope}, offset {offset}", build, (offset + width + 255) // COLUMN)
    segment.put("sloped bottom in columns 238 to 246",
                model.Command(model.TRAPEZOID, 61072, 63069, 820, -1194, 7026, 1021, 0, 8191))

    # The two steepest slope fields cross 1,920/256 pixel in 120/256 pixel.
    for field in ((1 << 19) - 1, -(1 << 19)):
        for offset in (0, 77, 200):
            for edge in ("bottom", "top"):

                def build(first, s=Fraction(field, SLOPE_ONE), o=offset, e=edge):
                    xl = COLUMN * first + o
                    start = 40 if s > 0 else 2008
                    line = (start, start + s * 120)
                    if e == "bottom":
                        return model.trapezoid(xl, xl + 120, line, (2048, 2048))
                    return model.trapezoid(xl, xl + 120, (0, 0), line)

                segment.add(f"{edge} edge of slope field {field}, offset {offset}", build,
                            (offset + 120 + 255) // COLUMN)
    return segment


def random_command(model, rng, first):
    """A trapezoid within the decoder contract, in columns from first on."""
    while True:
        xl = COLUMN * first + rng.randrange(COLUMN)
        width = rng.choice((rng.randint(1, 255), rng.randint(1, 3 * COLUMN), rng.randint(COLUMN, 6 * COLUMN)))
        xr = xl + width
        kind = rng.choice(("flat", "shallow", "moderate", "steep"))
        scale = {"flat": 0, "shallow": Fraction(1, 32), "moderate": Fraction(2), "steep": Fraction(16)}[kind]
        slopes = [Fraction(rng.randint(-4096, 4096), 4096) * scale for _ in range(2)]
        bottom_left = rng.randint(0, 2048)
        top_left = rng.randint(bottom_left, 2048)
        bottom_right = bottom_left + slopes[0] * width
        top_right = top_left + slopes[1] * width
        try:
            command = model.trapezoid(xl, xr, (bottom_left, bottom_right), (top_left, top_right))
        except ValueError:
            continue
        # The fields, not the drawn geometry, must keep the contract at both sides.
        ends = [edge_height(y0, slope, xl, x) for x in (xl, xr)
                for y0, slope in ((command.y0_bot, command.s_bot), (command.y0_top, command.s_top))]
        if all(0 <= height <= 2048 for height in ends) and ends[0] <= ends[1] and ends[2] <= ends[3]:
            return command, (xr - 1) // COLUMN - first + 1


def random_segment(model, rng, index):
    segment = Segment(f"random {index}", model.COLUMNS)
    while True:
        first = segment.next_column
        command, columns = random_command(model, rng, first)
        if first + columns > model.COLUMNS:
            return segment
        segment.add(f"random trapezoid {len(segment.cases)}", lambda _, c=command: c, columns)


# ==================================================================
# Output
# ==================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-segments", type=int, default=16)
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    segments = [sliver_segment(model), sloped_segment(model)]
    segments += [random_segment(model, rng, index) for index in range(arguments.random_segments)]

    words = []
    exact_words = []
    formula_words = []
    histograms = {"directed": {}, "random": {}}
    compared = differing = worst = 0
    failures = []
    for segment in segments:
        commands = [command for _, command in segment.cases]
        exact = exact_pixels(model, commands)
        formula, _ = model.render(commands)
        for label, command in segment.cases:
            # The pixel areas of a trapezoid inside the stripe add up to its whole area.
            whole = Fraction(command.xr - command.xl, 2) * sum(
                edge_height(command.y0_top, command.s_top, command.xl, x)
                - edge_height(command.y0_bot, command.s_bot, command.xl, x) for x in (command.xl, command.xr))
            parts = sum(exact_area(command, column, row) for column in columns_of(command)
                        for row in range(model.ROWS))
            if parts != whole:
                failures.append(f"{segment.name}: {label}: pixel areas add up to {float(parts)}, not {float(whole)}")
            bad = []
            for column in columns_of(command):
                for row in range(model.ROWS):
                    difference = formula[column][row] - exact[column][row]
                    if difference:
                        bad.append(f"({column}, {row}) formula {formula[column][row]} exact {exact[column][row]}")
            if bad:
                failures.append(f"{segment.name}: {label}: {len(bad)} pixels, {'; '.join(bad[:3])}")
        for column in range(model.COLUMNS):
            for row in range(model.ROWS):
                difference = formula[column][row] - exact[column][row]
                if exact[column][row] or formula[column][row]:
                    compared += 1
                    histogram = histograms["random" if segment.name.startswith("random") else "directed"]
                    histogram[difference] = histogram.get(difference, 0) + 1
                    if difference:
                        differing += 1
                        worst = max(worst, abs(difference))
        words += [model.encode(command) for command in commands] + [model.encode(model.segment_end())]
        exact_words += [model.column_word(exact, column) for column in range(model.COLUMNS)]
        formula_words += [model.column_word(formula, column) for column in range(model.COLUMNS)]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "link.hex").write_text("".join(f"{word:032x}\n" for word in words))
    (arguments.out / "exact.hex").write_text("".join(f"{word:016x}\n" for word in exact_words))
    (arguments.out / "formula.hex").write_text("".join(f"{word:016x}\n" for word in formula_words))
    (arguments.out / "sizes.hex").write_text(f"{len(words):08x}\n{len(segments):08x}\n")

    cases = sum(len(segment.cases) for segment in segments)
    print(f"{cases} trapezoids in {len(segments)} segments, {compared} pixels with a code")
    for kind, histogram in histograms.items():
        spread = ", ".join(f"{difference:+d}: {count}" for difference, count in sorted(histogram.items()))
        print(f"{kind} cases, {sum(histogram.values())} pixels, formula minus exact: {spread}")
    for failure in failures[:SHOWN]:
        print(f"COVERAGE FAIL: {failure}")
    if len(failures) > SHOWN:
        print(f"COVERAGE FAIL: {len(failures) - SHOWN} more trapezoids with a differing pixel")
    if differing:
        print(f"COVERAGE FAIL: {differing} of {compared} pixels differ from the exactly rounded area, by up to {worst} codes")
        sys.exit(1)
    print(f"COVERAGE PASS: {compared} pixels of {cases} trapezoids equal the exactly rounded area")


if __name__ == "__main__":
    main()
