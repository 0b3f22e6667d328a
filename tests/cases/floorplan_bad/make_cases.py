# ------------------------------------------------------------------
# make_cases.py
# Bad inputs that the floorplan check must refuse
# ------------------------------------------------------------------
# Usage: python3 make_cases.py [--final] DEF SETTINGS FOLDER. Each case is a DEF, a settings file and
# the start of the line that the check must print for it, written to FOLDER/NAME.case. With --final,
# DEF is the routed layout, and the cases have their buffers drawn larger or a wire on TopMetal1.

import pathlib
import re
import sys


def write_case(folder, name, def_path, settings_path, expected):
    case = folder / f"{name}.case"
    case.write_text(f"{def_path} {settings_path} {expected}\n")


def move_pin_west(text, port):
    """Moves one pin of the east edge onto the west edge, keeping its height."""
    pattern = re.compile(r"(- " + re.escape(port) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
    moved, count = pattern.subn(lambda match: f"{match[1]}360 {match[3]}{match[4]}", text, count=1)
    if count != 1:
        sys.exit(f"make_cases: no placed pin {port} in the DEF")
    return moved


def set_utilization(text, value):
    changed, count = re.subn(r"^(set floorplan\(utilization\)\s+)\S+", rf"\g<1>{value}", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("make_cases: the settings name no utilization")
    return changed


def widen_buffers(text):
    """Draws every sg13g2_buf_1 as sg13g2_buf_16, which has the same pins and far more area."""
    widened, count = re.subn(r"^(\s*- \S+ )sg13g2_buf_1( )", r"\g<1>sg13g2_buf_16\g<2>", text, flags=re.M)
    if count < 1000:
        sys.exit(f"make_cases: only {count} sg13g2_buf_1 cells in the DEF")
    return widened


def lift_wire(text):
    """Moves the first Metal5 segment of a signal net's routing onto TopMetal1."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    lifted, count = re.subn(r"(ROUTED|NEW) Metal5 ", r"\g<1> TopMetal1 ", nets, count=1)
    if count != 1:
        sys.exit("make_cases: no signal wire on Metal5 in the DEF")
    return text[:start] + lifted + text[end:]


def move_capture_register(text, report):
    """Moves the first capture register of the capture record 200 um along its row."""
    lines = [line.split("\t") for line in report.read_text().splitlines()[1:]]
    if not lines:
        sys.exit(f"make_cases: {report} lists no capture register")
    name = lines[0][2]
    pattern = re.compile(r"(- " + re.escape(name.replace("[", "\\[").replace("]", "\\]")) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))")
    moved, count = pattern.subn(lambda match: f"{match[1]}{int(match[2]) + 200000} {match[3]}{match[4]}", text, count=1)
    if count != 1:
        pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))")
        moved, count = pattern.subn(lambda match: f"{match[1]}{int(match[2]) + 200000} {match[3]}{match[4]}", text, count=1)
    if count != 1:
        sys.exit(f"make_cases: no placed capture register {name} in the DEF")
    return moved


def main():
    arguments = sys.argv[1:]
    final = arguments[:1] == ["--final"]
    if final:
        arguments = arguments[1:]
    if len(arguments) != 3:
        sys.exit("usage: make_cases.py [--final] DEF SETTINGS FOLDER")
    placed, settings, folder = (pathlib.Path(argument) for argument in arguments)
    folder.mkdir(parents=True, exist_ok=True)
    layout = placed.read_text()

    # The grade's capture record lies beside the layout's build folder.
    capture_report = placed.parent.parent / "reports" / "capture.rpt"
    if final and capture_report.is_file():
        moved = folder / "capture_moved.def"
        moved.write_text(move_capture_register(layout, capture_report))
        write_case(folder, "capture_moved", moved, settings, "MISS  448 capture registers within")

    if final:
        wide = folder / "wide_buffers.def"
        wide.write_text(widen_buffers(layout))
        write_case(folder, "wide_buffers", wide, settings, "MISS  utilization")
        lifted = folder / "lifted_wire.def"
        lifted.write_text(lift_wire(layout))
        write_case(folder, "lifted_wire", lifted, settings, "MISS  no signal wire above Metal5")
        return

    flow_settings = settings.read_text()

    wrong_pin = folder / "wrong_pin.def"
    wrong_pin.write_text(move_pin_west(layout, "beam_valid"))
    write_case(folder, "wrong_pin", wrong_pin, settings, "MISS  309 signal pins on the edges")

    wrong_utilization = folder / "wrong_utilization.tcl"
    wrong_utilization.write_text(set_utilization(flow_settings, "60.0"))
    write_case(folder, "wrong_utilization", placed, wrong_utilization, "MISS  settings: utilization target 60.0%")

    missing = folder / "missing.def"
    missing.unlink(missing_ok=True)
    write_case(folder, "missing_def", missing, settings, "MISS  CHECK_DEF names")


if __name__ == "__main__":
    main()
