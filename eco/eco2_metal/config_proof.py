#!/usr/bin/env python3
"""Prove the RTL form of pdaf_eco2_metal's configuration equal to ECO 2's.

The two configurations differ in the set's clock gate: ECO 2 widens its
enable to the limit's address, while the metal-only change keeps the old
enable and puts the limit on the free clock. The checker of the full design
does not relate the two, so this proof takes the configuration alone:

* each configuration sits in a wrapper whose clock turns at every step and
  whose scan enable is held low, as in the functional mode that the checker
  of the full design holds as well;
* clocks, the gate's latch and the asynchronous resets become logic on one
  step clock;
* nets of the same name are paired, except those that the change renames on
  purpose (unmatched.txt), and each pair is proved equal from the pairs five
  steps back;
* the limit and width registers of both sets must be among the pairs;
* every other file of the two RTL folders must be the same, since the proof
  of the whole netlist against the form stands for one against ECO 2 only
  where the configuration is all that differs.

The proof passes only where Yosys ends without error and every pair is
proved; its log and script stay in the output folder.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FILES = ["pdaf_pkg.sv", "pdaf_clock_gate.sv", "pdaf_config.sv"]
CHECKED = ["limit_q", "width_q"]


def ports(source):
    """Directions, ranges and names of the module's ports, in order."""
    text = Path(source).read_text()
    header = re.search(r"module\s+pdaf_config\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"config_proof: no header of pdaf_config in {source}")
    found = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", line)
        if not match:
            sys.exit(f"config_proof: port line not understood: {line}")
        found.append(match.groups())
    return found


def wrapper(source):
    kept = [(d, w or "", n) for d, w, n in ports(source) if n not in ("clk", "scan_en")]
    names = [n for _, _, n in ports(source)]
    for needed in ("clk", "scan_en", "rst_n"):
        if needed not in names:
            sys.exit(f"config_proof: pdaf_config has no port {needed}")
    declarations = ",\n".join(f"  {d} wire {w} {n}" for d, w, n in kept)
    tied = {"scan_en": "1'b0"}
    connections = ",\n".join(f"    .{n}({tied.get(n, n)})" for n in names)
    return f"""// written by eco/eco2_metal/config_proof.py
module config_proof (
{declarations}
);
  // The clock turns at every step of the proof.
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  pdaf_config u_config (
{connections}
  );
endmodule
"""


def script(golden, form, out):
    lines = []
    for role, folder in (("gold", golden), ("gate", form)):
        files = " ".join(str(Path(folder) / name) for name in FILES)
        lines += [
            f"read_slang {files} {HERE / 'sdlclkp.v'}",
            f"read_verilog -formal {out / 'wrapper.v'}",
            "hierarchy -top config_proof",
            "proc; flatten; memory -nomap; memory_map; opt_clean",
            f"rename config_proof {role}",
        ]
        lines.append("design -stash gold" if role == "gold" else "design -copy-from gold -as gold gold")
    lines += ["clk2fflogic", "opt_clean",
              f"equiv_make -blacklist {HERE / 'unmatched.txt'} gold gate equiv",
              "hierarchy -top equiv"]
    for register in CHECKED:
        for bank in (0, 1):
            lines.append(f"select -assert-count 1 w:u_config.g_set?{bank}?.{register}_gold")
    lines += ["equiv_simple -seq 5", "equiv_induct -seq 5", "equiv_status -assert"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True, help="folder of ECO 2's RTL")
    parser.add_argument("--form", required=True, help="folder of the RTL form of the metal change")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for folder in (args.golden, args.form):
        for name in FILES:
            if not (Path(folder) / name).is_file():
                sys.exit(f"config_proof: missing {Path(folder) / name}")
    if ports(Path(args.golden) / "pdaf_config.sv") != ports(Path(args.form) / "pdaf_config.sv"):
        sys.exit("config_proof: the two configurations have different ports")
    # The proof of the whole netlist against the form stands for one against
    # ECO 2 only where the configuration is all that differs.
    names = {path.name for folder in (args.golden, args.form) for path in Path(folder).iterdir() if path.is_file()}
    differing = sorted(name for name in names - {"pdaf_config.sv"}
                       if not (Path(args.golden) / name).is_file() or not (Path(args.form) / name).is_file()
                       or (Path(args.golden) / name).read_bytes() != (Path(args.form) / name).read_bytes())
    if differing:
        sys.exit(f"config_proof: the form differs from ECO 2 outside the configuration: {', '.join(differing)}")
    (out / "wrapper.v").write_text(wrapper(Path(args.golden) / "pdaf_config.sv"))
    (out / "proof.ys").write_text(script(Path(args.golden).resolve(), Path(args.form).resolve(), out))
    log = out / "proof.log"
    result = subprocess.run([args.yosys, "-q", "-l", str(log), str(out / "proof.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = log.read_text() if log.exists() else ""
    status = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or not status:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        print(f"config_proof: FAIL ({'; '.join(errors) or f'exit {result.returncode}, no status'})")
        return 1
    total, proven, unproven = map(int, status[-1])
    if total == 0 or unproven != 0 or proven != total:
        print(f"config_proof: FAIL ({proven} of {total} pairs proved)")
        return 1
    print(f"config_proof: PASS, {proven} of {total} pairs proved, {', '.join(CHECKED)} of both sets among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
