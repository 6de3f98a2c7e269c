#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PULSE_LIMIT_PS = 576
SWITCH_LIMIT_CYCLES = 8.0
RX_HI_PS = 1280
RX_LO_PS = 2560
SCOPE = "fpc_top_tb.dut.u_port0.u_clkmux"
SIGNALS = ["rx_hi", "rx_lo", "cfg_rate", "hi_enable", "lo_enable", "rx_clk"]
FIGURES = ["mux_pulse_ps", "mux_switch_cycles"]
MARGIN_PS = 3 * RX_LO_PS
IMAGE_NAMES = {1: "muxswitch_100g_to_50g.png", 0: "muxswitch_50g_to_100g.png"}


class CheckFailure(Exception):
    pass


# BENCH LOG

def read_log(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise CheckFailure(f"{path} has no BENCH PASS line")
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        raise CheckFailure(f"{path}: {failed[0]}")

    figures = {}
    for name in FIGURES:
        values = [line.split()[2] for line in lines
                  if line.startswith(f"FIGURE {name} ") and len(line.split()) == 3]
        if len(values) != 1:
            raise CheckFailure(f"{path} has {len(values)} lines 'FIGURE {name}', not one")
        try:
            figures[name] = float(values[0])
        except ValueError:
            raise CheckFailure(f"{path}: FIGURE {name} {values[0]} is not a number")
    return figures


# VCD TRACE

def read_vcd(path, scope, names):
    text = Path(path).read_text(errors="replace")
    header, marker, body = text.partition("$enddefinitions")
    if not marker:
        raise CheckFailure(f"{path} has no $enddefinitions")

    unit_ps = None
    timescale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if timescale:
        scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
        unit_ps = int(timescale.group(1)) * scale[timescale.group(2)]
    if unit_ps is None:
        raise CheckFailure(f"{path} has no $timescale")

    path_stack = []
    codes = {}
    words = header.split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "$scope":
            path_stack.append(words[index + 2])
            index += 3
        elif word == "$upscope":
            path_stack.pop()
            index += 1
        elif word == "$var":
            size, code, name = words[index + 2], words[index + 3], words[index + 4]
            if ".".join(path_stack) == scope and name in names and size == "1":
                codes.setdefault(code, []).append(name)
            index += 5
        else:
            index += 1

    found = {name for group in codes.values() for name in group}
    missing = [name for name in names if name not in found]
    if missing:
        raise CheckFailure(f"{path} lacks {', '.join(missing)} in {scope}")

    changes = {name: [] for name in names}
    time_ps = 0.0
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time_ps = int(line[1:]) * unit_ps
        elif line[0] in "01xXzZ" and line[1:] in codes:
            value = int(line[0]) if line[0] in "01" else None
            # Two changes of one signal in one time step are kept, so that a zero-delay glitch
            # shows as a pulse of 0 ps.
            for name in codes[line[1:]]:
                trace = changes[name]
                if not trace or trace[-1][1] != value:
                    trace.append((time_ps, value))
    return changes


def rising_edges(trace):
    return [time for (time, value), (_, before) in zip(trace[1:], trace) if value == 1 and before == 0]


def value_at(trace, time):
    value = None
    for change_time, change_value in trace:
        if change_time > time:
            break
        value = change_value
    return value


# SWITCHES

def gates_open_together(changes):
    for time in sorted({time for name in ("hi_enable", "lo_enable") for time, _ in changes[name]}):
        if value_at(changes["hi_enable"], time) == 1 and value_at(changes["lo_enable"], time) == 1:
            return time
    return None


def find_switches(changes):
    select = changes["cfg_rate"]
    output_rises = rising_edges(changes["rx_clk"])
    input_rises = {0: set(rising_edges(changes["rx_hi"])), 1: set(rising_edges(changes["rx_lo"]))}
    switches = []
    for (time, rate), (_, before) in zip(select[1:], select):
        if before is None and not switches and rate == 0:
            continue
        if rate not in (0, 1) or before not in (0, 1):
            raise CheckFailure(f"cfg_rate goes from {before} to {rate} at {time / 1000:.3f} ns")
        # Both legs share the OR3, so only an output edge in the same step as the new input's edge counts.
        done = next((rise for rise in output_rises if rise > time and rise in input_rises[rate]), None)
        if done is None:
            raise CheckFailure(f"the switch to {'50G' if rate else '100G'} at {time / 1000:.3f} ns never completes")
        switches.append({"rate": rate, "request": time, "done": done,
                         "cycles": (done - time) / RX_LO_PS})
    if {switch["rate"] for switch in switches} != {0, 1}:
        raise CheckFailure("the trace lacks a switch in each direction")
    for switch, following in zip(switches, switches[1:]):
        if following["request"] < switch["done"]:
            raise CheckFailure(f"cfg_rate changes again at {following['request'] / 1000:.3f} ns before the switch completes")
    return switches


def pulses(trace, start, end):
    edges = [time for time, value in trace[1:] if value in (0, 1)]
    return [(first, second) for first, second in zip(edges, edges[1:]) if first >= start and second <= end]


def check_switch(changes, switch):
    start = switch["request"] - MARGIN_PS
    end = switch["done"] + MARGIN_PS
    where = f"the switch at {switch['request'] / 1000:.3f} ns"

    window = pulses(changes["rx_clk"], start, end)
    if not window:
        raise CheckFailure(f"rx_clk does not toggle around {where}")
    narrowest = min(second - first for first, second in window)
    middle = (switch["request"] + switch["done"]) / 2
    switch["pulse"] = min((pulse for pulse in window if pulse[1] - pulse[0] == narrowest),
                          key=lambda pulse: abs((pulse[0] + pulse[1]) / 2 - middle))
    switch["pulse_ps"] = narrowest
    switch["window"] = (start, end)
    if narrowest < PULSE_LIMIT_PS:
        raise CheckFailure(f"a pulse of {narrowest:.0f} ps at {switch['pulse'][0] / 1000:.3f} ns, near {where}")
    if switch["cycles"] > SWITCH_LIMIT_CYCLES:
        raise CheckFailure(f"{where} takes {switch['cycles']:.2f} rx_lo cycles")

    # Both inputs must run through the whole window.
    for name, period in (("rx_hi", RX_HI_PS), ("rx_lo", RX_LO_PS)):
        edges = [time for time, _ in changes[name] if start <= time <= end]
        gaps = [second - first for first, second in zip(edges, edges[1:])]
        if len(edges) < 2 or max(gaps) != period / 2 or min(gaps) != period / 2:
            raise CheckFailure(f"{name} does not run evenly through {where}")


# PICTURES

def draw(changes, switch, figures, run, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    start, end = switch["window"]
    rows = SIGNALS
    row_height = 1.7
    colours = {"rx_hi": "tab:blue", "rx_lo": "tab:orange", "cfg_rate": "tab:purple",
               "hi_enable": "tab:blue", "lo_enable": "tab:orange", "rx_clk": "black"}

    figure, axes = plt.subplots(figsize=(10, 5.4), dpi=100)
    for row, name in enumerate(rows):
        base = (len(rows) - 1 - row) * row_height
        trace = changes[name]
        times = [start / 1000]
        values = [value_at(trace, start)]
        for time, value in trace:
            if start < time < end:
                times.append(time / 1000)
                values.append(value)
        times.append(end / 1000)
        values.append(values[-1])
        levels = [base + (0.5 if value is None else value) for value in values]
        axes.step(times, levels, where="post", color=colours[name], linewidth=1.4)
        axes.text(start / 1000 - 0.3, base + 0.5, name, ha="right", va="center", fontsize=10,
                  family="monospace")

    top = len(rows) * row_height
    request = switch["request"] / 1000
    done = switch["done"] / 1000
    for time, label in ((request, "cfg_rate changes"), (done, "first new-clock edge")):
        axes.plot([time, time], [-0.2, top + 0.75], color="tab:red", linestyle="--", linewidth=1.0)
        axes.text(time, top + 0.8, label, color="tab:red", ha="center", va="bottom", fontsize=9)

    arrow_y = top + 0.1
    axes.annotate("", xy=(done, arrow_y), xytext=(request, arrow_y),
                  arrowprops={"arrowstyle": "<->", "color": "tab:red"})
    axes.text((request + done) / 2, arrow_y + 0.05,
              f"switch {switch['cycles']:.2f} rx_lo cycles ({done - request:.2f} ns), limit {SWITCH_LIMIT_CYCLES:.0f}",
              color="tab:red", ha="center", va="bottom", fontsize=9,
              bbox={"facecolor": "white", "edgecolor": "none", "pad": 1})

    pulse_start, pulse_end = (time / 1000 for time in switch["pulse"])
    axes.fill_between([pulse_start, pulse_end], -0.1, 1.1, color="tab:green", alpha=0.3, linewidth=0)
    axes.text(pulse_end + 0.15, 1.35, f"narrowest pulse {switch['pulse_ps']:.0f} ps, limit {PULSE_LIMIT_PS} ps",
              color="tab:green", ha="left", va="center", fontsize=9,
              bbox={"facecolor": "white", "edgecolor": "none", "pad": 1})

    direction = "100G to 50G" if switch["rate"] else "50G to 100G"
    axes.set_title(f"Port 0 receive clock mux, {direction}", fontsize=12, loc="left")
    axes.set_xlim(start / 1000 - 3.2, end / 1000)
    axes.set_ylim(-0.3, top + 1.2)
    axes.set_yticks([])
    axes.set_xlabel("simulation time (ns)")
    for side in ("left", "right", "top"):
        axes.spines[side].set_visible(False)
    figure.text(0.01, 0.01,
                f"{run}. Bench figures, from its probe copies of all eight muxes: mux_pulse_ps "
                f"{figures['mux_pulse_ps']:.0f}, mux_switch_cycles {figures['mux_switch_cycles']:.2f}.",
                fontsize=8, color="dimgray")
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(path)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("vcd")
    parser.add_argument("--images", required=True, help="folder of the two pictures")
    parser.add_argument("--run", required=True, help="the run named under each picture")
    parser.add_argument("--scope", default=SCOPE)
    args = parser.parse_args()

    try:
        figures = read_log(args.log)
        if figures["mux_pulse_ps"] < PULSE_LIMIT_PS:
            raise CheckFailure(f"mux_pulse_ps {figures['mux_pulse_ps']:.0f} is under {PULSE_LIMIT_PS}")
        if figures["mux_switch_cycles"] > SWITCH_LIMIT_CYCLES:
            raise CheckFailure(f"mux_switch_cycles {figures['mux_switch_cycles']:.2f} is over {SWITCH_LIMIT_CYCLES:.0f}")

        changes = read_vcd(args.vcd, args.scope, SIGNALS)
        both_open = gates_open_together(changes)
        if both_open is not None:
            raise CheckFailure(f"hi_enable and lo_enable are both high at {both_open / 1000:.3f} ns")
        switches = find_switches(changes)
        for switch in switches:
            check_switch(changes, switch)
            direction = "100G to 50G" if switch["rate"] else "50G to 100G"
            print(f"SWITCH {direction} at {switch['request'] / 1000:.3f} ns: {switch['cycles']:.2f} rx_lo cycles, "
                  f"narrowest pulse {switch['pulse_ps']:.0f} ps")

        # The whole run counts too, reset and start-up included.
        narrowest = min(second - first for first, second in pulses(changes["rx_clk"], 0, float("inf")))
        if narrowest < PULSE_LIMIT_PS:
            raise CheckFailure(f"a pulse of {narrowest:.0f} ps in the run")
    except (CheckFailure, OSError) as error:
        print(f"MUXSWITCH FAIL: {error}")
        return 1

    print(f"FIGURE port0_pulse_ps {narrowest:.0f}")
    print(f"FIGURE port0_switch_cycles {max(switch['cycles'] for switch in switches):.2f}")
    images = Path(args.images)
    images.mkdir(parents=True, exist_ok=True)
    for rate, name in IMAGE_NAMES.items():
        first = next(switch for switch in switches if switch["rate"] == rate)
        draw(changes, first, figures, args.run, images / name)
        print(f"wrote {images / name}")
    print("MUXSWITCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
