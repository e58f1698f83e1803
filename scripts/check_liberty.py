#!/usr/bin/env python3
# Liberty accuracy check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
TOLERANCE_PS = 10.0
TOLERANCE_SHARE = 0.03

# verdict side of each arc kind
SIDES = {"setup": "checks", "hold": "checks", "output_max": "late", "through_max": "late",
         "output_min": "early", "through_min": "early"}

# The views are written with the test pins free, so these arc groups must
# be present in both sessions.
SCAN_ARCS = [("setup", "scan_in[*]"), ("hold", "scan_in[*]"), ("setup", "scan_en"), ("hold", "scan_en"),
             ("setup", "test_mode"), ("hold", "test_mode"), ("output_max", "scan_out[*]"), ("output_min", "scan_out[*]")]

# Both sessions measure alike. A check's value is its setup or hold time
# seen at the port, with the clock at the clock port. Its data delay is
# counted from the input's own arrival, which holds the launching edge, so
# it may exceed a period (scan_en reaches every flop through a long buffer
# tree). An output's value is its delay from the launching clock edge at the
# clock port. The start of that path counts from the launching clock's first
# edge, so the delay is taken modulo that clock's period, which assumes
# delays under a period. The SDC is read ahead of the parasitics, so that
# its loads take.
MEASURE = r"""
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc launch_time {arrival clock} {
  set period [[sta::find_clock $clock] period]
  return [expr {floor($arrival / $period + 1e-6) * $period}]
}

proc clock_of {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} {
    error "no clock in the tag [$path tag]"
  }
  return $clock
}

if {[llength [all_clocks]] == 0} {
  error "the SDC creates no clock"
}

# A path from an input to an output would otherwise share a group with that
# input's checks and hide them.
group_path -name outputs -to [all_outputs]

# checks from inputs
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        if {$check eq "setup"} {
          set value [expr {$data + [$end margin] - $clock_delay}]
        } else {
          set value [expr {$clock_delay + [$end margin] - $data}]
        }
        puts "ARC $check [get_full_name $port] [get_name [$end target_clk]] $edge [ps $value]"
      }
    }
  }
}

# paths through from inputs to outputs
foreach port [all_outputs] {
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -from [all_inputs -no_clocks] -${edge}_to $port -path_delay $delay \
                     -group_path_count 1000 -endpoint_path_count 1000] {
        set start [[$end path] start_path]
        set value [expr {[$end data_arrival_time] - [$start arrival]}]
        puts "ARC through_$delay [get_full_name [$start pin]]>[get_full_name $port] - $edge [ps $value]"
      }
    }
  }
}

# delays to outputs
# Input delays are removed first, so that no path from an input reaches an
# output with a clock and hides the clocked paths.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
        set path [$end path]
        if {[$end is_output_delay] && ![[[$path start_path] pin] is_top_level_port]} {
          set clock [clock_of $path]
          set arrival [$end data_arrival_time]
          set value [expr {$arrival - [launch_time $arrival $clock]}]
          puts "ARC output_$delay [get_full_name $port] $clock $edge [ps $value]"
        }
      }
    }
  }
}
"""

FLAT = r"""
if {[catch {
  foreach lib {%(libs)s} {
    read_liberty $lib
  }
  read_verilog %(netlist)s
  link_design modinv
  read_sdc %(sdc)s
  read_spef %(spef)s
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set loaded 0
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set nets [get_nets -quiet -of_objects $driver]
    } else {
      set nets [get_nets -quiet $name]
    }
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_load]} {
          incr loaded
          break
        }
      }
    }
  }
  puts "UNANNOTATED $loaded"
  %(measure)s
} message]} {
  puts "SESSION FAILED: $message"
  exit 1
}
puts "SESSION DONE"
exit 0
"""

MODEL = r"""
if {[catch {
  foreach lib {%(libs)s} {
    read_liberty $lib
  }
  read_liberty -max %(model)s
  read_liberty -min %(early)s
  read_verilog %(wrapper)s
  link_design modinv_view
  read_sdc %(sdc)s
  %(measure)s
} message]} {
  puts "SESSION FAILED: $message"
  exit 1
}
puts "SESSION DONE"
exit 0
"""


class Failure(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def cell_libraries(netlist, corner):
    """The kit's Liberty files of the corner for every cell of the netlist."""
    cells = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist.read_text(), re.M)) - {"module", "input", "output", "inout", "wire"}
    folder = platform_dir() / "lib" / "NLDM"
    flavours, libs = set(), []
    for cell in sorted(cells):
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match:
            if match[1] not in FLAVOURS:
                raise Failure(f"{cell} is of no known flavour")
            flavours.add(FLAVOURS[match[1]])
        elif (folder / f"{cell}.lib").exists():
            libs.append(folder / f"{cell}.lib")
        elif cell != "modinv":
            raise Failure(f"no Liberty for {cell} in {folder}")
    for flavour in sorted(flavours):
        found = sorted(path for path in folder.glob(f"asap7sc7p5t_*_{flavour}_{CORNERS[corner]}_nldm_*.lib*") if "FAKE" not in path.name)
        if not found:
            raise Failure(f"no {flavour} {CORNERS[corner]} Liberty in {folder}")
        libs = found + libs
    return libs


def wrapper(model, path):
    """A top module with the model's pins as ports, so that the SDC reads alike."""
    text = model.read_text()
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', text)}
    ports = []
    for name, kind, direction in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', text):
        if kind not in widths:
            raise Failure(f"{model.name}: no type {kind} for bus {name}")
        ports.append((name, direction, "[%d:%d] " % widths[kind]))
    for name, direction in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports.append((name, direction, ""))
    if not ports:
        raise Failure(f"{model.name} has no pins")
    lines = ["module modinv_view (" + ", ".join(name for name, _, _ in ports) + ");"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append("  modinv u_modinv (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_sta(script, path, log):
    path.write_text(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(path)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        reason = re.findall(r"^SESSION FAILED: (.*)$", result.stdout, re.M) or re.findall(r"^Error: (.*)$", result.stdout, re.M)
        raise Failure(f"sta stopped ({reason[0] if reason else f'exit {result.returncode}'}); see {log}")
    return result.stdout


def arcs(text):
    """{(kind, pin, clock, edge): ps}, keeping the worst where path groups repeat an arc."""
    found = {}
    for kind, pin, clock, edge, value in re.findall(r"^ARC (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        key, value = (kind, pin, clock, edge), float(value)
        if key in found:
            value = min(value, found[key]) if kind.endswith("_min") else max(value, found[key])
        found[key] = value
    return found


def group_of(key):
    kind, pin, clock, edge = key
    return kind, re.sub(r"\[\d+\]", "[*]", pin), clock, edge


def compare(corner, flat, model):
    """Prints a line for each arc group. Returns the arcs of each kind, the failures, the count beyond the
    tolerance and the worst error of checks, late and early delays, and the Liberty's count of each scan arc group."""
    groups = {}
    for key in sorted(set(flat) | set(model)):
        groups.setdefault(group_of(key), []).append(key)
    failed = 0
    sides = {side: [0, (0.0, None)] for side in ("checks", "late", "early")}
    for group, keys in sorted(groups.items()):
        kind, pin, clock, edge = group
        side = sides[SIDES[kind]]
        missing, off, largest = [], [], (0.0, None)
        for key in keys:
            if key not in model or key not in flat:
                missing.append(f"{key[1]} missing from {'Liberty' if key not in model else 'flat timing'}")
                continue
            error = model[key] - flat[key]
            if abs(error) >= abs(largest[0]):
                largest = (error, key)
            if abs(error) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key])):
                off.append(f"{key[1]} off by {error:+.1f} ps")
        if abs(largest[0]) >= abs(side[1][0]):
            side[1] = largest
        side[0] += len(off)
        bad = missing + off
        verdict = f"FAIL {len(bad)}: {bad[0]}" if bad else "ok"
        values = [flat[key] for key in keys if key in flat]
        span = f"{min(values):8.1f} to {max(values):8.1f} ps" if values else "       none"
        where = f" at {largest[1][1]}" if largest[1] else ""
        print(f"{corner.upper()} {kind:12} {pin:22} {clock:10} {edge:4} {len(keys):4} arcs  flat {span}  worst {largest[0]:+6.1f} ps{where}  {verdict}")
        failed += len(bad)

    # scan arcs
    scan = {}
    for kind, pin in SCAN_ARCS:
        for name, found in (("flat timing", flat), ("Liberty", model)):
            count = sum(1 for key in found if group_of(key)[:2] == (kind, pin))
            if count == 0:
                print(f"{corner.upper()} {kind:12} {pin:22} FAIL: no arc in {name}")
                failed += 1
        scan[kind, pin] = count

    kinds = {}
    for key in flat.keys() | model.keys():
        kinds[key[0]] = kinds.get(key[0], 0) + 1
    return kinds, failed, sides, scan


def check_corner(corner, views, work):
    names = {"netlist": views / "modinv.v", "spef": views / "modinv.spef", "sdc": views / "modinv.sdc",
             "model": views / f"modinv_{corner}.lib", "early": views / f"modinv_{corner}_early.lib"}
    for path in names.values():
        if not path.is_file():
            raise Failure(f"{path} is missing")
    libs = " ".join(str(path) for path in cell_libraries(names["netlist"], corner))
    values = {key: str(path.resolve()) for key, path in names.items()} | {"libs": libs, "measure": MEASURE}

    print(f"{corner.upper()}: flat timing of {names['netlist'].name} with {names['spef'].name}", flush=True)
    flat_text = run_sta(FLAT % values, work / f"flat_{corner}.tcl", work / f"flat_{corner}.log")
    unannotated = re.search(r"^UNANNOTATED (\d+)$", flat_text, re.M)
    if not unannotated or int(unannotated[1]) > 0:
        count = unannotated[1] if unannotated else "an unknown number of"
        raise Failure(f"{count} drivers with loads have no parasitics from {names['spef'].name}; see {work / f'flat_{corner}.log'}")

    print(f"{corner.upper()}: timing of {names['model'].name} and {names['early'].name}", flush=True)
    wrapper(names["model"], work / f"wrapper_{corner}.v")
    values["wrapper"] = str(work / f"wrapper_{corner}.v")
    model_text = run_sta(MODEL % values, work / f"model_{corner}.tcl", work / f"model_{corner}.log")

    flat, model = arcs(flat_text), arcs(model_text)
    if not flat or not model:
        raise Failure(f"nothing to compare ({len(flat)} arcs in flat timing, {len(model)} in Liberty)")
    return compare(corner, flat, model)


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's Liberty views with flat timing of the netlist view.")
    parser.add_argument("views", type=Path, help="folder with modinv.v, modinv.spef, modinv.sdc, modinv_CORNER.lib and modinv_CORNER_early.lib")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--work", type=Path, default=Path("build/views/check"))
    options = parser.parse_args()
    corners = [corner for corner in options.corners.split(",") if corner]
    if not corners or any(corner not in CORNERS for corner in corners):
        print(f"FAIL: corners are some of {', '.join(CORNERS)}")
        return 1
    options.work.mkdir(parents=True, exist_ok=True)

    results = {}
    for corner in corners:
        try:
            results[corner] = check_corner(corner, options.views, options.work.resolve())
        except Failure as failure:
            print(f"{corner.upper()}: FAIL: {failure}")
            results[corner] = None

    print()
    failed = False
    for corner, result in results.items():
        if result is None:
            print(f"{corner.upper()}: FAIL, not compared")
            failed = True
            continue
        kinds, errors, sides, scan = result
        counted = ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in ("setup", "hold", "output_max", "output_min", "through_max", "through_min"))
        print(f"{corner.upper()}: {'FAIL' if errors else 'PASS'}, {sum(kinds.values())} arcs ({counted}), "
              f"{errors} failures, tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}")
        for side, (beyond, (error, key)) in sides.items():
            total = sum(count for kind, count in kinds.items() if SIDES.get(kind) == side)
            where = f" ({key[0]} {key[1]} {key[3]})" if key else ""
            print(f"{corner.upper()}: {side:6} {total:4} arcs, {beyond} beyond the tolerance, worst {error:+.1f} ps{where}")
        print(f"{corner.upper()}: scan arcs in Liberty: " + ", ".join(f"{kind} {pin} {scan[kind, pin]}" for kind, pin in SCAN_ARCS))
        failed |= errors > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
