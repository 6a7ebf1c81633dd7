"""Wall time and peak memory of each flow stage, from the GNU time files that mk/flow.mk
writes beside the stage logs (LOG without .log, .time).

    python3 flow/stage_times.py build/flow/sfa_tile build/flow/sfa_top

Prints one row per stage in flow order, then each level's total. A stage whose time
file is missing or unreadable is printed as missing and makes the script fail, so
that a table with a hole is never taken for a whole one.
"""
import re
import sys
from pathlib import Path

STAGES = ["1_synth", "1_scan", "2_floorplan", "2_pdn", "3_global", "3_place", "4_cts",
          "5_route", "5_eco", "6_final", "views/sfa_tile_slow", "views/sfa_tile_typical",
          "views/sfa_tile_fast"]
OPTIONAL = {"5_eco", "views/sfa_tile_slow", "views/sfa_tile_typical", "views/sfa_tile_fast"}


def wall_seconds(text):
    match = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): ([\d:.]+)", text)
    if not match:
        return None
    seconds = 0.0
    for part in match.group(1).split(":"):
        seconds = seconds * 60 + float(part)
    return seconds


def peak_gb(text):
    match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    return int(match.group(1)) / 1024 / 1024 if match else None


def main(folders):
    failed = False
    for folder in map(Path, folders):
        total = 0.0
        print(f"{folder.name}")
        print(f"  {'stage':<24} {'wall':>10} {'peak GB':>8}")
        for stage in STAGES:
            path = folder / f"{stage}.time"
            if not path.exists():
                if stage not in OPTIONAL:
                    print(f"  {stage:<24} {'missing':>10}")
                    failed = True
                continue
            text = path.read_text()
            wall, peak = wall_seconds(text), peak_gb(text)
            if wall is None or peak is None:
                print(f"  {stage:<24} {'unreadable':>10}")
                failed = True
                continue
            total += wall
            print(f"  {stage:<24} {wall / 60:>8.1f} m {peak:>8.1f}")
        print(f"  {'total':<24} {total / 60:>8.1f} m")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
