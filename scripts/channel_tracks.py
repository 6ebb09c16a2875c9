#!/usr/bin/env python3
# =============================================================================
# channel_tracks.py    signal tracks of the floorplan's channels
# =============================================================================

import argparse
import json
import sys

# Signal pitch of each routing layer and its direction
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

TRIGGER_WIDTH, TRIGGER_HEIGHT = 16.72, 84.0
BANK_WIDTH, BANK_HEIGHT = 8.36, 33.6

# Buses that cross each channel, in bits, from the RTL's port lists
BUSES = {
    "west column, lower row, to the centre": [
        ("trigger-word read data, 4 SRAMs", 4 * 128),
        ("trigger-word write data", 128),
        ("trigger-word addresses and strobes, 4 SRAMs", 4 * 10),
        ("register ring and scan from the west pins", 2 * 65 + 2 + 33),
    ],
    "west column, upper row, to the centre": [
        ("trigger-word read data, 4 SRAMs", 4 * 128),
        ("trigger-word write data", 128),
        ("trigger-word addresses and strobes, 4 SRAMs", 4 * 10),
        ("command port from the west pins", 146),
    ],
    "east column, each row, from the centre": [
        ("put-field write data", 128),
        ("put-field addresses and strobes, 4 SRAMs", 4 * 10),
        ("put-field read descriptor and launch control", 16),
    ],
    "bank channel, to the centre": [
        ("two banks' results", 2 * 68),
        ("two banks' operations", 2 * 68),
    ],
    "south strip, east half, to the launch pins": [
        ("launch port", 146),
    ],
}


def fail(message):
    print(f"channel_tracks.py: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Capacity
# =============================================================================

def straps(low, high, pitch, offset, width, spacing, origin):
    # Width that the supply straps of one layer take from a span
    taken = 0.0
    pair = 2 * width + spacing
    start = origin + offset
    while start < high:
        left, right = max(start, low), min(start + pair, high)
        if right > left:
            taken += right - left
        start += pitch
    return taken


def tracks(layer, low, high, settings, core, bands=(), m7_straps=()):
    span = high - low
    if layer == "M5":
        span -= straps(low, high, settings["m5_pitch"], settings["m5_offset"], settings["m5_width"],
                       settings["m5_spacing"], core[0]) * 1.5
    elif layer == "M6":
        span -= straps(low, high, settings["m6_pitch"], settings["m6_offset"], settings["m6_width"],
                       settings["m6_spacing"], core[1]) * 1.2
    elif layer == "M7":
        for left, right in bands:
            span -= max(0.0, min(high, right) - max(low, left))
        for left, right in m7_straps:
            span -= max(0.0, min(high, right) - max(low, left)) * 1.2
    elif layer == "M2":
        # Cell rows take every other M2 track for the supply rails and pins
        span *= 0.5
    return max(0, int(span / PITCH[layer]))


def m7_strap_spans(geometry, settings):
    core = geometry["core_um"]
    pair = 2 * settings["m7_width"] + settings["m7_spacing"]
    spans = []
    for start, count in geometry["m7_sets"]:
        for index in range(count):
            left = core[0] + start + index * geometry["m7_pitch_um"]
            spans.append((left, left + pair))
    return spans


# =============================================================================
# Channels
# =============================================================================

def channels(geometry, settings):
    core = geometry["core_um"]
    halo = geometry["halo_um"]
    trigger = sorted(geometry["slots"]["trigger"])
    put = sorted(geometry["slots"]["put"])
    counter = sorted(geometry["slots"]["counter"])
    bands = geometry["m7_bands_um"]
    m7 = m7_strap_spans(geometry, settings)
    rows = sorted({y for _, y, _ in trigger})
    west_right = max(x for x, _, _ in trigger) + TRIGGER_WIDTH
    east_left = min(x for x, _, _ in put)
    results = []

    # Pair channels of the SRAM columns: vertical, between a facing pair
    for role, slots in (("west", trigger), ("east", put)):
        xs = sorted({x for x, y, orient in slots if orient == "MY"})
        for x in xs:
            low, high = x + TRIGGER_WIDTH, min(s[0] for s in slots if s[0] > x)
            results.append({
                "channel": f"{role} pair channel at x {low:.1f}",
                "width": high - low,
                "tracks": {layer: tracks(layer, low, high, settings, core, bands, m7) for layer in VERTICAL},
                "buses": [("pins of the facing pair", 2 * 267)],
            })

    # Row channel and south strip: horizontal, open on M2 to M6
    row_low, row_high = rows[0] + TRIGGER_HEIGHT, rows[1]
    results.append({
        "channel": "channel between the SRAM rows",
        "width": row_high - row_low,
        "tracks": {layer: tracks(layer, row_low, row_high, settings, core) for layer in HORIZONTAL},
        "buses": [],
    })

    # The west column's east edge: over each row of SRAMs only M6 crosses;
    # the read data leave the pins in their lower 36.6 um.
    for index, (name, y) in enumerate((("lower", rows[0]), ("upper", rows[1]))):
        key = f"west column, {name} row, to the centre"
        results.append({
            "channel": f"west column's east edge, over the {name} row",
            "width": TRIGGER_HEIGHT,
            "tracks": {"M6": tracks("M6", y, y + TRIGGER_HEIGHT, settings, core)},
            "buses": BUSES[key],
        })
        results.append({
            "channel": f"west column's east edge, beside the {name} row's read data pins",
            "width": 36.6,
            "tracks": {"M6": tracks("M6", y, y + 36.6, settings, core)},
            "buses": BUSES[key][:1],
        })
    results.append({
        "channel": "east column's west edge, over each row",
        "width": TRIGGER_HEIGHT,
        "tracks": {"M6": tracks("M6", rows[0], rows[0] + TRIGGER_HEIGHT, settings, core)},
        "buses": BUSES["east column, each row, from the centre"],
    })

    # Bank channels: vertical, 16 um between a facing pair
    for x in sorted({x for x, y, orient in counter if orient == "MY"}):
        low = x + BANK_WIDTH
        high = min(s[0] for s in counter if s[0] > x)
        results.append({
            "channel": f"bank channel at x {low:.1f}",
            "width": high - low,
            "tracks": {layer: tracks(layer, low, high, settings, core, bands, m7) for layer in VERTICAL},
            "buses": BUSES["bank channel, to the centre"],
        })
        break

    # The south strip under the east column carries the launch port.
    strip_low, strip_high = core[1], rows[0]
    results.append({
        "channel": "south strip",
        "width": strip_high - strip_low,
        "tracks": {layer: tracks(layer, strip_low, strip_high, settings, core) for layer in HORIZONTAL},
        "buses": BUSES["south strip, east half, to the launch pins"],
    })
    results.append({
        "channel": "centre, between the SRAM columns",
        "width": east_left - west_right,
        "tracks": {layer: tracks(layer, west_right, east_left, settings, core, bands, m7) for layer in VERTICAL},
        "buses": [],
    })
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True, action="append", help="geometry.json of a floorplan")
    parser.add_argument("--settings", required=True, help="JSON of the power grid settings")
    parser.add_argument("--reserve", type=float, default=0.15, help="share that the router keeps back")
    args = parser.parse_args()

    settings = json.loads(args.settings)
    for path in args.geometry:
        geometry = json.load(open(path))
        if "slots" not in geometry or "m7_sets" not in geometry:
            fail(f"{path} is not a floorplan geometry")
        print(f"{path}: die {geometry['die_um'][0]} x {geometry['die_um'][1]} um")
        print(f"  {'channel':62s} {'um':>6s}  {'tracks after supply, bands and reserve':40s} {'bits':>5s}")
        for channel in channels(geometry, settings):
            usable = {layer: int(count * (1 - args.reserve)) for layer, count in channel["tracks"].items()}
            bits = sum(width for _, width in channel["buses"])
            text = " ".join(f"{layer} {count}" for layer, count in usable.items())
            total = sum(usable.values())
            print(f"  {channel['channel']:62s} {channel['width']:6.1f}  {text:32s} ={total:5d} "
                  f"{bits if bits else '':>5}")
            for name, width in channel["buses"]:
                print(f"  {'':66s} {name}: {width}")


if __name__ == "__main__":
    main()
