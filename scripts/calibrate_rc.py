"""Fits the wire RC of the placement and global-route estimates to a detailed-route extraction, and writes flow/rc.tcl."""

import argparse
import os
import statistics
import sys

import calibrate_rc_spef as spef

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROUTED = LAYERS[1:]
LONG_NET = 20.0


def platform_rc(path):
    """set_layer_rc and set_wire_rc of the platform file, in ohm/um and fF/um."""
    layers = {}
    wire = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {words[i]: words[i + 1] for i in range(1, len(words) - 1) if words[i].startswith("-")}
            res = float(options.get("-resistance", "0")) * 1e3
            cap = float(options.get("-capacitance", "0"))
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (res, cap)
            elif words[0] == "set_wire_rc":
                wire["clock" if "-clock" in words else "signal"] = (res, cap)
    for layer in ROUTED:
        if layer not in layers:
            raise SystemExit(f"calibrate: {path} sets no RC for {layer}")
    return layers, wire


def least_squares(rows, targets, allow_empty=False):
    """Least squares through the origin by the normal equations; returns the coefficients."""
    size = len(rows[0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        for i, a in enumerate(row):
            if a == 0.0:
                continue
            right[i] += a * target
            for j, b in enumerate(row):
                normal[i][j] += a * b
    empty = [i for i in range(size) if normal[i][i] == 0.0]
    if empty and not allow_empty:
        raise SystemExit(f"calibrate: column {empty[0]} of the fit holds no data")
    for i in empty:
        normal[i][i] = 1.0
    # Gauss-Jordan with partial pivoting
    matrix = [normal[i] + [right[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                matrix[r] = [x - factor * y for x, y in zip(matrix[r], matrix[col])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def ratios(estimates, references, floor):
    values = [e / r for e, r in zip(estimates, references) if r > floor]
    values.sort()
    count = len(values)
    return {
        "nets": count,
        "mean": statistics.fmean(values),
        "sd": statistics.pstdev(values),
        "p10": values[count // 10],
        "median": values[count // 2],
        "p90": values[count * 9 // 10],
        "sum": sum(e for e, r in zip(estimates, references) if r > floor)
        / sum(r for r in references if r > floor),
    }


def ratio_line(label, stats):
    return (f"{label:44s} {stats['nets']:7d} {stats['sum']:7.3f} {stats['mean']:7.3f} {stats['sd']:7.3f} "
            f"{stats['p10']:7.3f} {stats['median']:7.3f} {stats['p90']:7.3f}")


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
                name = words[0]
                slacks[name] = min(slacks.get(name, float("inf")), float(words[-2]))
    if not slacks:
        raise SystemExit(f"calibrate: {path} holds no endpoint slack")
    return slacks


def compare_slacks(estimate_path, extracted_path, count):
    extracted = read_slacks(extracted_path)
    estimate = read_slacks(estimate_path)
    worst = sorted(extracted, key=extracted.get)[:count]
    missing = [name for name in worst if name not in estimate]
    if missing:
        raise SystemExit(f"calibrate: {len(missing)} of the {count} worst extracted endpoints have no slack in "
                         f"{estimate_path}, e.g. {missing[0]}")
    differences = [estimate[name] - extracted[name] for name in worst]
    return statistics.fmean(differences), statistics.pstdev(differences), min(differences), max(differences)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of calibrate_rc.tcl's output")
    parser.add_argument("--spef", required=True, help="extraction of the detailed-routed database")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rc", required=True, help="calibrated file to write")
    parser.add_argument("--check", default="", help="tag of a run with the calibrated file, to compare only")
    parser.add_argument("--database", required=True, help="name of the database in the file's comment")
    args = parser.parse_args()

    run = args.run
    layers, wire = platform_rc(args.platform)
    pin_caps = spef.read_pin_caps(os.path.join(run, "pin_caps.txt"))
    clocks = set(spef.unescape(line.strip()) for line in open(os.path.join(run, "clock_nets.txt")) if line.strip())
    if not clocks:
        raise SystemExit("calibrate: no clock nets listed")
    extracted, loops = spef.read_cached(args.spef, pin_caps, run)
    routed = spef.read_lengths(os.path.join(run, "dr_lengths.csv"))
    guided = spef.read_lengths(os.path.join(run, "gr_lengths.csv"))
    estimates = {}
    for tag in ["platform"] + ([args.check] if args.check else []):
        for mode in ("global_routing", "placement"):
            estimates[tag, mode], _ = spef.read_cached(os.path.join(run, f"{tag}_{mode}_ss.spef"), pin_caps, run)

    # the nets: every extracted net with a driver and a load must appear in every other source
    names = sorted(n for n, v in extracted.items() if v[3] > 0 and v[1] > 0.0)
    for label, table in [("detailed-route lengths", routed), ("global-route lengths", guided)] + \
            [(f"{tag} {mode} estimate", table) for (tag, mode), table in estimates.items()]:
        missing = [n for n in names if n not in table]
        if missing:
            raise SystemExit(f"calibrate: {len(missing)} of {len(names)} extracted nets are missing from the "
                             f"{label}, e.g. {missing[0]}")
    unmatched_clocks = [n for n in clocks if n not in extracted]
    if unmatched_clocks:
        raise SystemExit(f"calibrate: clock net {unmatched_clocks[0]} is not in the extraction")
    unreached = sum(extracted[n][4] for n in names)
    lines = [f"nets compared: {len(names)} ({sum(1 for n in names if n in clocks)} clock), "
             f"extracted nets without a driver or load left out: {len(extracted) - len(names)}, "
             f"resistor loops left out of the Elmore delays: {loops}, loads not reached: {unreached}"]

    cap = {n: extracted[n][0] * 1e15 for n in names}
    res = {n: extracted[n][1] for n in names}
    gr_cap = {n: estimates["platform", "global_routing"][n][0] * 1e15 for n in names}
    gr_res = {n: estimates["platform", "global_routing"][n][1] for n in names}
    pl_cap = {n: estimates["platform", "placement"][n][0] * 1e15 for n in names}
    pl_res = {n: estimates["platform", "placement"][n][1] for n in names}
    # The estimate holds less than the reported global-route length on nets that change layers (0.87 to 0.98 of
    # it by length class on the 1.1 database, exact on nets of one layer), so each net's lengths are scaled to
    # the estimate's own capacitance before the fit.
    length_g = {}
    for n in names:
        platform_cap = sum(layers[l][1] * x for l, x in zip(LAYERS, guided[n][2]))
        scale = gr_cap[n] / platform_cap if platform_cap > 0.0 else 1.0
        length_g[n] = [x * scale for x in guided[n][2]]
    length_d = {n: routed[n][2] for n in names}

    # the estimator's own via resistance: what its resistance holds beyond the layers' wire
    via_res = {n: max(0.0, gr_res[n] - sum(layers[l][0] * length_g[n][i] for i, l in enumerate(LAYERS) if l in layers))
               for n in names}

    groups = {"signal": [n for n in names if n not in clocks], "clock": [n for n in names if n in clocks]}

    # detour and vias by layer: routed against guided length
    lines.append("")
    lines.append("length by layer (um), detailed route against global route")
    lines.append(f"{'layer':8s} {'group':8s} {'global':>12s} {'detailed':>12s} {'ratio':>7s}")
    for group, members in groups.items():
        for i, layer in enumerate(LAYERS):
            guided_sum = sum(guided[n][2][i] for n in members)
            routed_sum = sum(length_d[n][i] for n in members)
            ratio = routed_sum / guided_sum if guided_sum else float("nan")
            lines.append(f"{layer:8s} {group:8s} {guided_sum:12.0f} {routed_sum:12.0f} {ratio:7.3f}")
        guided_sum = sum(sum(guided[n][2]) for n in members)
        routed_sum = sum(sum(length_d[n]) for n in members)
        guided_vias = sum(guided[n][1] for n in members)
        routed_vias = sum(routed[n][1] for n in members)
        lines.append(f"{'all':8s} {group:8s} {guided_sum:12.0f} {routed_sum:12.0f} {routed_sum / guided_sum:7.3f}")
        lines.append(f"{'vias':8s} {group:8s} {guided_vias:12d} {routed_vias:12d} {routed_vias / guided_vias:7.3f}")

    # unit RC by layer on the routed lengths: the wire RC alone, without detour
    unit_cap = least_squares([length_d[n] for n in names], [cap[n] for n in names], True)
    unit_res = least_squares([length_d[n] + [float(routed[n][1])] for n in names], [res[n] for n in names], True)

    # the calibration: the extraction against the global-route lengths, which folds detour and layer changes in
    fit_cap = least_squares([length_g[n][1:] for n in names], [cap[n] for n in names])
    fit_res = least_squares([length_g[n][1:] for n in names], [res[n] - via_res[n] for n in names])
    clock_cap = least_squares([length_g[n][1:] for n in groups["clock"]], [cap[n] for n in groups["clock"]], True)
    for layer, c, r in zip(ROUTED, fit_cap, fit_res):
        if c <= 0.0 or r <= 0.0:
            raise SystemExit(f"calibrate: the fit gives {layer} a capacitance of {c:.4f} fF/um and a resistance of "
                             f"{r:.2f} ohm/um")

    # Resistance and capacitance fitted to their sums leave the Elmore delay of long nets short, since sums do not
    # hold where along a net they lie. The resistance of every layer is scaled by one factor, so that the predicted
    # delay of the nets of LONG_NET um or more matches the extraction; delay is linear in R.
    gr_table = estimates["platform", "global_routing"]
    long_nets = [n for n in names if sum(guided[n][2]) >= LONG_NET]
    predicted = 0.0
    for n in long_nets:
        cap_scale = sum(c * length_g[n][i + 1] for i, c in enumerate(fit_cap)) / \
            max(1e-9, sum(layers[l][1] * length_g[n][i] for i, l in enumerate(LAYERS)))
        wire_res = sum(layers[l][0] * length_g[n][i] for i, l in enumerate(LAYERS))
        res_scale = (sum(r * length_g[n][i + 1] for i, r in enumerate(fit_res)) + via_res[n]) / \
            max(1e-9, wire_res + via_res[n])
        predicted += res_scale * (cap_scale * gr_table[n][5] + gr_table[n][6])
    delay_factor = sum(extracted[n][2] for n in long_nets) / predicted
    fit_res = [r * delay_factor for r in fit_res]

    lines.append("")
    lines.append("RC by layer: platform, unit fit on routed lengths, calibration on global-route lengths")
    lines.append(f"{'layer':6s} {'C plat':>8s} {'C unit':>8s} {'C fit':>8s} {'factor':>7s} "
                 f"{'R plat':>8s} {'R unit':>8s} {'R fit':>8s} {'factor':>7s}   (fF/um, ohm/um)")
    for i, layer in enumerate(LAYERS):
        r0, c0 = layers[layer]
        if layer == "M1":
            continue
        c1, r1 = fit_cap[i - 1], fit_res[i - 1]
        lines.append(f"{layer:6s} {c0:8.4f} {unit_cap[i]:8.4f} {c1:8.4f} {c1 / c0:7.3f} "
                     f"{r0:8.2f} {unit_res[i]:8.2f} {r1:8.2f} {r1 / r0:7.3f}")
    lines.append(f"via resistance from the routed fit: {unit_res[-1]:.2f} ohm a via")
    lines.append(f"resistance delay factor: {delay_factor:.3f}, from {len(long_nets)} nets of {LONG_NET:.0f} um or more "
                 f"in global route")
    lines.append("clock nets alone, C fit on M2 to M7: " + " ".join(f"{c:.4f}" for c in clock_cap))

    # where the global-route gap comes from, summed over the nets of each group
    lines.append("")
    lines.append("capacitance sums (fF): extracted, platform RC on routed lengths, platform RC on global-route "
                 "lengths, the estimate")
    for group, members in groups.items():
        extracted_sum = sum(cap[n] for n in members)
        routed_platform = sum(sum(layers[l][1] * length_d[n][i] for i, l in enumerate(LAYERS)) for n in members)
        guided_platform = sum(sum(layers[l][1] * guided[n][2][i] for i, l in enumerate(LAYERS)) for n in members)
        estimate_sum = sum(gr_cap[n] for n in members)
        lines.append(f"{group:8s} {extracted_sum:12.0f} {routed_platform:12.0f} {guided_platform:12.0f} "
                     f"{estimate_sum:12.0f}")

    lines.append("resistance sums (kohm): extracted, its vias by the routed fit, platform RC on routed lengths with "
                 "17.2 ohm vias, the estimate")
    for group, members in groups.items():
        extracted_sum = sum(res[n] for n in members)
        via_sum = unit_res[-1] * sum(routed[n][1] for n in members)
        routed_platform = sum(sum(layers[l][0] * length_d[n][i] for i, l in enumerate(LAYERS)) + 17.2 * routed[n][1]
                              for n in members)
        lines.append(f"{group:8s} {extracted_sum / 1e3:12.0f} {via_sum / 1e3:12.0f} {routed_platform / 1e3:12.0f} "
                     f"{sum(gr_res[n] for n in members) / 1e3:12.0f}")

    # placement estimate: one length a net, from the estimate's own capacitance; capacitance by the ratio of
    # sums, resistance so that the delay of the long nets matches, as above
    placement = {}
    pl_table = estimates["platform", "placement"]
    for group, members in groups.items():
        r0, c0 = wire[group]
        length = {n: pl_cap[n] / c0 for n in members}
        total = sum(length.values())
        c1 = sum(cap[n] for n in members) / total
        long_members = [n for n in members if length[n] >= LONG_NET]
        predicted = sum(c1 / c0 * pl_table[n][5] + pl_table[n][6] for n in long_members)
        r1 = r0 * sum(extracted[n][2] for n in long_members) / predicted
        placement[group] = (r1, c1)
        lines.append(f"placement {group}: steiner length {total:.0f} um, platform {r0:.2f} ohm/um {c0:.4f} fF/um, "
                     f"fit {r1:.2f} ohm/um {c1:.4f} fF/um (resistance by the sums alone "
                     f"{sum(res[n] for n in members) / total:.2f}), {len(long_members)} nets of {LONG_NET:.0f} um or more")

    # per-net ratios, estimate over extraction
    lines.append("")
    lines.append(f"{'estimate over extraction':44s} {'nets':>7s} {'sums':>7s} {'mean':>7s} {'sd':>7s} "
                 f"{'p10':>7s} {'median':>7s} {'p90':>7s}")
    for tag in ["platform"] + ([args.check] if args.check else []):
        for mode in ("global_routing", "placement"):
            table = estimates[tag, mode]
            for group, members in groups.items():
                reference = [cap[n] for n in members]
                lines.append(ratio_line(f"{tag} {mode} {group} capacitance",
                                        ratios([table[n][0] * 1e15 for n in members], reference, 0.05)))
                lines.append(ratio_line(f"{tag} {mode} {group} resistance",
                                        ratios([table[n][1] for n in members], [res[n] for n in members], 1.0)))
                lines.append(ratio_line(f"{tag} {mode} {group} Elmore delay",
                                        ratios([table[n][2] for n in members], [extracted[n][2] for n in members],
                                               0.1e-12)))
    if args.check:
        for group, members in groups.items():
            long_nets = [n for n in members if sum(length_d[n]) > 50.0]
            if long_nets:
                lines.append(ratio_line(f"{args.check} global_routing {group} delay, over 50 um",
                                        ratios([estimates[args.check, 'global_routing'][n][2] for n in long_nets],
                                               [extracted[n][2] for n in long_nets], 0.1e-12)))
                lines.append(ratio_line(f"platform global_routing {group} delay, over 50 um",
                                        ratios([estimates['platform', 'global_routing'][n][2] for n in long_nets],
                                               [extracted[n][2] for n in long_nets], 0.1e-12)))

    # timing: the same endpoints, estimate minus extraction
    lines.append("")
    lines.append(open(os.path.join(run, "summary.txt")).read().rstrip())
    for tag in ["platform"] + ([args.check] if args.check else []):
        for mode in ("global_routing", "placement"):
            for check, label in (("setup", "setup at SS"), ("hold", "hold at FF")):
                mean, sd, low, high = compare_slacks(os.path.join(run, f"{tag}_{mode}_{check}.rpt"),
                                                     os.path.join(run, f"extracted_{check}.rpt"), 200)
                lines.append(f"{tag} {mode} {label}, 200 worst extracted endpoints, estimate minus extraction: "
                             f"mean {mean:+.2f} ps, sd {sd:.2f}, {low:+.2f} to {high:+.2f}")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(run, f"fit_{args.check or 'platform'}.txt"), "w") as out:
        out.write(report)
    sys.stdout.write(report)
    if args.check:
        return

    with open(args.rc + ".new", "w") as out:
        out.write(f"# generated by make calibrate-rc (scripts/calibrate_rc.tcl, calibrate_rc.py), fitted on {args.database}\n")
        for layer, c, r in zip(ROUTED, fit_cap, fit_res):
            out.write(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5E} -capacitance {c:.5E}\n")
        for group in ("signal", "clock"):
            r, c = placement[group]
            out.write(f"set_wire_rc -{group} -resistance {r / 1e3:.5E} -capacitance {c:.5E}\n")
    os.replace(args.rc + ".new", args.rc)


if __name__ == "__main__":
    main()
