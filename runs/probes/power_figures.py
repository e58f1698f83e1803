# Probe: power figures of one sign-off run, by group and for each memory
# Usage: python3 runs/probes/power_figures.py SIGNOFF_RUN_FOLDER...
# Each SIGNOFF_RUN_FOLDER is a macro sign-off run's --out folder. The probe
# prints the power check's figures from report.json, the memories' power from
# power/instances.tsv, the memory clock gates' power, and the toggle rate of
# each memory clock pin and enable from activity/activity.tcl as a share of
# core_clk's rate. This reads files that sign-off wrote; it judges nothing.
import csv, json, re, sys

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

for folder in sys.argv[1:]:
    print(f"== {folder}")
    figures = json.load(open(f"{folder}/report.json"))["figures"]
    for name in GROUPS:
        if name not in figures:
            sys.exit(f"FAIL {name} missing from {folder}/report.json")
        print(f"{name:24s} {figures[name]:8.3f}")

    # memories and their gates by instance
    memory_total = gate_total = 0.0
    gates = 0
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total = float(row["total_w"]) * 1e3
            if row["cell"].startswith("fakeregfile"):
                memory_total += total
                print(f"memory {row['instance']:40s} internal {float(row['internal_w']) * 1e3:6.3f} mW"
                      f"  leakage {float(row['leakage_w']) * 1e3:6.3f} mW  total {total:6.3f} mW")
            elif row["cell"].startswith("ICG") and re.search(r"u_(mem_[dfge]|job_mem|result_mem)\.u_(read|write)_gate", row["instance"]):
                gate_total += total
                gates += 1
    print(f"memories by instance     {memory_total:8.3f}")
    print(f"memory clock gates       {gate_total:8.4f} ({gates} gates)")

    # toggle rates against core_clk
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f"{folder}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        sys.exit(f"FAIL core_clk missing from {folder}/activity/activity.tcl")
    clock_rate = activity["core_clk"][0]
    for name in sorted(activity):
        match = re.search(r"\.u_macro\.(rclk|wclk|ren_in|wen_in)$", name)
        if match:
            rate, high = activity[name]
            print(f"activity {name:45s} toggles {rate / clock_rate:6.4f} of core_clk's, high {high:6.4f}")
