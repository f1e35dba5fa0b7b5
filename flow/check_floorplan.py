#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
BAND_DENSITY_MAX = 0.75
COLUMN_ROWS_MIN = 14.0
CHANNEL_ROWS_MIN = 10.0
PORT_BUFFERS = 9
PORT_BUFFER_REACH_MAX = 10.0
CAL_CONTROLLER_REACH_MAX = 10.0
SCAN_CHAINS = 16
SCAN_DOMAINS = ("clk_dp", "clk_cal", "clk_ring")
TOP_SIGNAL_LAYER = 7
SLVT_SHARE_MAX = 0.25
FIRST_STAGE = re.compile(r"_sync[./]first")
PHASED_PORTS = {"adc_data": 12, "adc_ovr": 1, "out_data": 14, "out_ovr": 1}


def read_config(path):
    config = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+fp\((\w+)\)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        config[match.group(1)] = value
    return config


def read_port_table(path):
    """Port name, width and edge from the first table of the interface document."""
    lines = path.read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise ValueError(f"{path}: no port table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][start:end].strip() for start, end in spans]
    ports = {}
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end].strip() for start, end in spans[:-1]]
        cells.append(line[spans[-1][0]:].strip())
        row = dict(zip(header, cells))
        if row.get("Port"):
            ports[row["Port"]] = (int(row["Width"]), row["Edge"])
    return ports


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def chain_split(counts, chains):
    """One chain per domain, then each further chain to the longest chains."""
    split = {name: 1 for name in counts}
    for _ in range(chains - len(split)):
        longest = max(split, key=lambda name: counts[name] / split[name])
        split[longest] += 1
    return split


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def figure(self, label, value):
        self.lines.append(f"  {label:<34} {value}")


def check_settings(check, config):
    check.require(config.get("utilization") == UTILIZATION,
                  f"floorplan.cfg utilization {config.get('utilization')} is not {UTILIZATION}")
    check.require(config.get("aspect") == ASPECT,
                  f"floorplan.cfg aspect {config.get('aspect')} is not {ASPECT}")
    check.require(config.get("scan_chains") == SCAN_CHAINS,
                  f"floorplan.cfg plans {config.get('scan_chains')} scan chains, not {SCAN_CHAINS}")
    check.require(config.get("band_density_max", 1.0) <= BAND_DENSITY_MAX,
                  f"floorplan.cfg allows band density {config.get('band_density_max')}")
    for key in ("signal_layers", "pin_layer_ew", "pin_layer_ns"):
        layers = config.get(key)
        layers = layers if isinstance(layers, list) else [layers]
        numbers = [layer_number(str(layer)) for layer in layers]
        check.require(all(n is not None and 1 <= n <= TOP_SIGNAL_LAYER for n in numbers),
                      f"floorplan.cfg {key} {layers} is outside M1 to M{TOP_SIGNAL_LAYER}")
    check.require(config.get("west_orient") == "MY" and config.get("east_orient") == "R0",
                  "floorplan.cfg orientations differ from the plan (west MY, east R0)")


def check_floorplan(check, floorplan):
    utilization = floorplan["utilization"]
    die_width, die_height = floorplan["die_um"]
    aspect = die_width / die_height
    check.figure("die (um)", f"{die_width:.3f} x {die_height:.3f}")
    check.figure("utilization at floorplan", f"{100 * utilization:.1f} %")
    check.figure("aspect", f"{aspect:.4f}")
    check.require(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan is {100 * utilization:.1f}%, "
                  f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    check.require(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                  f"die aspect is {aspect:.4f}, target {ASPECT} +- {ASPECT_TOLERANCE}")
    check.require(floorplan["column_gap_blockages"] == 0,
                  f"{floorplan['column_gap_blockages']} gaps between pair columns are blocked")


def check_macros(check, config, place):
    patterns = {
        config["pair_master"]: (config["pair_pattern"][0] if isinstance(config["pair_pattern"], list)
                                else config["pair_pattern"], config["pair_west"]),
        config["taps_master"]: (config["taps_pattern"][0] if isinstance(config["taps_pattern"], list)
                                else config["taps_pattern"], config["taps_west"]),
    }
    halo = config["macro_halo"]
    macros = place["macros"]
    check.require(len(macros) == 16, f"{len(macros)} macros placed, 16 expected")
    columns = {}
    for macro in macros:
        name = macro["name"]
        if macro["master"] not in patterns:
            check.require(False, f"macro {name} has an unplanned master {macro['master']}")
            continue
        pattern, west = patterns[macro["master"]]
        match = re.search(pattern, name)
        if not check.require(match, f"macro {name} does not follow the pattern {pattern}"):
            continue
        phase, side = int(match.group(1)), match.group(2)
        planned = config["west_orient"] if side == west else config["east_orient"]
        check.require(macro["orient"] == planned,
                      f"macro {name} is {macro['orient']}, planned {planned}")
        check.require(macro["on_grid"], f"macro {name} is off the placement grid")
        check.require(macro["inside_core"], f"macro {name} lies outside the core")
        check.require(macro["overlaps"] == 0, f"macro {name} overlaps another macro")
        check.require(min(macro["halo_um"]) >= halo - 1e-6,
                      f"macro {name} has halo {macro['halo_um']}, at least {halo} um needed")
        columns.setdefault((macro["master"], phase), {})[side == west] = macro
    # Phase p is column p from the west, and the west SRAM of a pair faces east
    for master in patterns:
        centres = []
        for phase in range(4):
            pair = columns.get((master, phase), {})
            if not check.require(len(pair) == 2, f"column {phase} lacks a {master}"):
                continue
            west, east = pair[True], pair[False]
            check.require(west["x_um"] + west["width_um"] <= east["x_um"],
                          f"column {phase}: {west['name']} is not west of {east['name']}")
            centres.append(west["x_um"] + west["width_um"])
        check.require(centres == sorted(centres), f"{master} columns are not in phase order")
    check_columns(check, config, columns)
    check.require(place["cells_in_halo"] == 0,
                  f"{place['cells_in_halo']} standard cells inside macro halos")


def check_columns(check, config, columns):
    """Rows left outside the halos in each pin channel and between pair columns."""
    halo = config["macro_halo"]
    pairs = [columns.get((config["pair_master"], phase), {}) for phase in range(4)]
    if not all(len(pair) == 2 for pair in pairs):
        return
    channels = [pair[False]["x_um"] - pair[True]["x_um"] - pair[True]["width_um"] - 2 * halo
                for pair in pairs]
    gaps = [pairs[phase + 1][True]["x_um"] - pairs[phase][False]["x_um"]
            - pairs[phase][False]["width_um"] - 2 * halo for phase in range(3)]
    check.figure("rows in pin channels (um)", ", ".join(f"{rows:.2f}" for rows in channels))
    check.figure("rows between columns (um)", ", ".join(f"{rows:.2f}" for rows in gaps))
    for phase, rows in enumerate(channels):
        check.require(rows >= CHANNEL_ROWS_MIN - 1e-3,
                      f"pin channel of column {phase} leaves {rows:.2f} um of rows, "
                      f"at least {CHANNEL_ROWS_MIN} needed")
    for phase, rows in enumerate(gaps):
        check.require(rows >= COLUMN_ROWS_MIN - 1e-3,
                      f"gap between columns {phase} and {phase + 1} leaves {rows:.2f} um of rows, "
                      f"at least {COLUMN_ROWS_MIN} needed")


def check_bands(check, place):
    for name in ("south", "middle", "north"):
        band = place["bands"].get(name)
        if not check.require(band is not None, f"no {name} band in the report"):
            continue
        check.figure(f"{name} band density", f"{100 * band['density']:.1f} % "
                     f"({band['cell_area_um2']:.0f} of {band['free_area_um2']:.0f} um2)")
        check.require(band["density"] <= BAND_DENSITY_MAX,
                      f"{name} band density {100 * band['density']:.1f}% is above "
                      f"{100 * BAND_DENSITY_MAX:.0f}%")


def check_pins(check, ports, place):
    pins = {}
    for pin in place["pins"]:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin["name"])
        if not check.require(match, f"pin {pin['name']} has an unexpected name"):
            continue
        pins.setdefault(match.group(1), {})[int(match.group(2) or 0)] = pin
    for port, (width, edge) in ports.items():
        bits = pins.get(port, {})
        check.require(len(bits) == width, f"port {port} has {len(bits)} of {width} pins placed")
        for index, pin in sorted(bits.items()):
            if not check.require(pin["side"] == edge,
                                 f"pin {port}[{index}] is on the {pin['side']} edge, not {edge}"):
                break
        for index, pin in sorted(bits.items()):
            number = layer_number(pin["layer"])
            if not check.require(number is not None and number <= TOP_SIGNAL_LAYER,
                                 f"pin {port}[{index}] is on {pin['layer']}"):
                break
        # Phase 0 is the southernmost group on the west and east edges
        if port in PHASED_PORTS and len(bits) == width:
            size = PHASED_PORTS[port]
            tops = [max(bits[bit]["y_um"] for bit in range(phase * size, (phase + 1) * size))
                    for phase in range(4)]
            bottoms = [min(bits[bit]["y_um"] for bit in range(phase * size, (phase + 1) * size))
                       for phase in range(4)]
            check.require(all(tops[phase] < bottoms[phase + 1] for phase in range(3)),
                          f"port {port} is not in phase order from south to north")
    extra = sorted(set(pins) - set(ports))
    check.require(not extra, f"pins {extra} are not in the interface document")


def check_scan(check, config, scan):
    domains = scan["domains"]
    counts = {name: domains[name]["flops"] for name in domains}
    check.figure("scan flops swapped", scan["swapped"])
    for name in sorted(domains):
        check.figure(f"scan {name}", f"{domains[name]['flops']} flops, "
                     f"{domains[name]['chains']} chains, longest {domains[name]['longest']}")
    check.require(scan["mixed"] == 0, f"{scan['mixed']} scan flops are in two clock domains")
    check.require(scan["unclocked"] == 0, f"{scan['unclocked']} scan flops have no clock")
    for name in SCAN_DOMAINS:
        check.require(counts.get(name, 0) > 0, f"no scan flops in domain {name}")
    extra = sorted(set(domains) - set(SCAN_DOMAINS))
    check.require(not extra, f"scan flops in unplanned domains {extra}")
    total = sum(domains[name]["chains"] for name in domains)
    check.require(total == SCAN_CHAINS, f"scan plan has {total} chains, not {SCAN_CHAINS}")
    if counts and total == SCAN_CHAINS:
        expected = chain_split(counts, SCAN_CHAINS)
        for name in domains:
            share = SCAN_CHAINS * counts[name] / sum(counts.values())
            check.require(abs(domains[name]["chains"] - share) < 1.0,
                          f"domain {name} has {domains[name]['chains']} chains for a share of {share:.2f}")
            check.require(domains[name]["chains"] == expected[name],
                          f"domain {name} has {domains[name]['chains']} chains, "
                          f"{expected[name]} by its flop count")
            check.require(domains[name]["longest"] == math.ceil(counts[name] / domains[name]["chains"]),
                          f"domain {name} gives a wrong longest chain")


def check_place(check, config, place):
    check.figure("cells after placement", place["cells"])
    for label, key in (("setup slack at SS (ps)", "setup_ss_ps"), ("hold slack at FF (ps)", "hold_ff_ps")):
        check.figure(label, ", ".join(f"{clock} {slack}" for clock, slack in place[key].items()))
    check.figure("TNS at SS (ps)", place["tns_ss_ps"])
    check.figure("global route overflow", place["overflow"])
    check.figure("global route wire length (um)", place.get("wire_length_um", "not reported"))
    low, high = (layer_number(layer) for layer in place["signal_layers"])
    check.require(low is not None and high is not None and 1 <= low and high <= TOP_SIGNAL_LAYER,
                  f"signals route on {place['signal_layers']}, allowed M1 to M{TOP_SIGNAL_LAYER}")
    check.require(place["signal_layers"] == config["signal_layers"],
                  f"placement used {place['signal_layers']}, floorplan.cfg says {config['signal_layers']}")
    check.require(place["unconstrained_endpoints"] == 0,
                  f"{place['unconstrained_endpoints']} unconstrained endpoints")
    check.require(place["unmatched_constraints"] == 0,
                  f"{place['unmatched_constraints']} constraint objects match nothing")
    for net, connected in place["supplies"].items():
        check.require(connected, f"supply {net} fails check_power_grid")
    check.require(set(place["supplies"]) == {"VDD", "VSS"}, "VDD and VSS were not both checked")
    check.require(place["floating_supply_pins"] == 0,
                  f"{place['floating_supply_pins']} supply pins on no net")
    check.require(place["cells_beyond_tap_reach"] == 0,
                  f"{place['cells_beyond_tap_reach']} cells beyond tap reach")
    check.figure("ring output buffers", f"{place['port_buffers']}, "
                 f"farthest {place['port_buffer_reach_um']:.2f} um from its pin")
    check.require(place["port_buffers"] == PORT_BUFFERS,
                  f"{place['port_buffers']} ring output buffers, {PORT_BUFFERS} expected")
    check.require(place["port_buffer_reach_um"] <= PORT_BUFFER_REACH_MAX,
                  f"a ring output buffer lies {place['port_buffer_reach_um']:.2f} um from its pin, "
                  f"at most {PORT_BUFFER_REACH_MAX} allowed")
    controller = place["cal_controller"]
    check.figure("clk_cal controller", f"{controller['cells']} cells at "
                 f"{controller['x_um']:.2f}, {controller['y_um']:.2f} um, farthest "
                 f"{controller['reach_um']:.2f} um from the pin")
    check.require(controller["cells"] > 0, "no clk_cal controller cells found")
    check.require(controller["reach_um"] <= CAL_CONTROLLER_REACH_MAX,
                  f"a clk_cal controller cell lies {controller['reach_um']:.2f} um from the clk_cal "
                  f"pin, at most {CAL_CONTROLLER_REACH_MAX} allowed")
    for failure in place["failures"]:
        check.require(False, f"place.tcl: {failure}")


def check_chains(check, scan, chains):
    rows = chains["chains"]
    check.figure("scan chains stitched", len(rows))
    check.require(len(rows) == SCAN_CHAINS, f"{len(rows)} chains stitched, not {SCAN_CHAINS}")
    check.require(sorted(row["index"] for row in rows) == list(range(SCAN_CHAINS)),
                  "chain indices are not 0 to 15")
    for name, domain in scan["domains"].items():
        members = [row for row in rows if row["domain"] == name]
        check.require(len(members) == domain["chains"],
                      f"domain {name} has {len(members)} stitched chains, {domain['chains']} planned")
        check.require(sum(row["length"] for row in members) == domain["flops"],
                      f"domain {name} chains hold {sum(row['length'] for row in members)} flops, "
                      f"{domain['flops']} swapped")
        for row in members:
            check.require(row["length"] <= domain["longest"],
                          f"chain {row['index']} has {row['length']} flops, above {domain['longest']}")
    for row in rows:
        check.require(not FIRST_STAGE.search(row["last"]),
                      f"chain {row['index']} ends on synchronizer stage {row['last']}")


def check_final(check, floorplan, final):
    share = final["slvt_cells"] / final["cells"]
    check.figure("cells after routing", final["cells"])
    check.figure("SLVT share", f"{100 * share:.1f}%")
    check.require(share <= SLVT_SHARE_MAX,
                  f"SLVT share {100 * share:.1f}% is above {100 * SLVT_SHARE_MAX:.0f}%")
    check.require(final["die_um"] == floorplan["die_um"],
                  f"final die {final['die_um']} differs from the floorplan's {floorplan['die_um']}")


def main(argv):
    final = "--final" in argv
    argv = [arg for arg in argv if arg != "--final"]
    reports = Path(argv[1]) if len(argv) > 1 else ROOT / "build" / "flow" / "reports"
    config_path = Path(argv[2]) if len(argv) > 2 else ROOT / "flow" / "floorplan.cfg"
    check = Check()
    loaded = {}
    names = ["floorplan", "scan", "place"] + (["scan_chains", "final"] if final else [])
    for name in names:
        path = reports / f"{name}.json"
        try:
            loaded[name] = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            check.require(False, f"report {path} cannot be read: {error}")
    try:
        config = read_config(config_path)
        ports = read_port_table(ROOT / "doc" / "interface.rst")
    except (OSError, ValueError) as error:
        check.require(False, f"settings cannot be read: {error}")
        config, ports = None, None

    steps = []
    if config is not None:
        steps.append(("settings", lambda: check_settings(check, config)))
    if "floorplan" in loaded:
        steps.append(("floorplan", lambda: check_floorplan(check, loaded["floorplan"])))
    if "scan" in loaded and config is not None:
        steps.append(("scan", lambda: check_scan(check, config, loaded["scan"])))
    if "place" in loaded and config is not None:
        steps.append(("macros", lambda: check_macros(check, config, loaded["place"])))
        steps.append(("bands", lambda: check_bands(check, loaded["place"])))
        steps.append(("pins", lambda: check_pins(check, ports, loaded["place"])))
        steps.append(("placement", lambda: check_place(check, config, loaded["place"])))
    if "scan" in loaded and "scan_chains" in loaded:
        steps.append(("chains", lambda: check_chains(check, loaded["scan"], loaded["scan_chains"])))
    if "floorplan" in loaded and "final" in loaded:
        steps.append(("final", lambda: check_final(check, loaded["floorplan"], loaded["final"])))
    for name, step in steps:
        try:
            step()
        except (KeyError, TypeError, ValueError, IndexError, ZeroDivisionError) as error:
            check.require(False, f"{name} report is incomplete: {error!r}")

    print("check_floorplan:")
    print("\n".join(check.lines))
    if check.failures:
        for failure in check.failures:
            print(f"FAIL {failure}")
        print(f"check_floorplan: {len(check.failures)} failure(s)")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
