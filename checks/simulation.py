# ----------------------------------------------------------------------
# simulation.py    Running a bench and reading its result
# ----------------------------------------------------------------------

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# ----------------------------------------------------------------------
# Kit models, without timing
# ----------------------------------------------------------------------

CELLS = [
    "-DFUNCTIONAL",
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM = re.compile(r"RM_IHPSG13_(1P|2P)_\w+")

# behavioural core of each SRAM family, by ports and BIST
CORES = {
    ("1P", False): "RM_IHPSG13_1P_core_behavioral.v",
    ("1P", True):  "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ("2P", False): "RM_IHPSG13_2P_core_behavioral_ideal.v",
    ("2P", True):  "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def models(macros):
    """Models of the cells and of the SRAM macros named by a design file"""
    cores, views = [], []
    for macro in macros:
        match = SRAM.fullmatch(macro)
        if not match:
            raise ValueError(f"the kit has no simulation model of macro {macro}")
        core = os.path.join(SRAM_MODELS, CORES[(match.group(1), macro.endswith("_bm_bist"))])
        if core not in cores:
            cores.append(core)
        views.append(os.path.join(SRAM_MODELS, f"{macro}.v"))
    return CELLS + cores + views


def design_models(design):
    return models(design["macros"])


# release 2.1's six 512x32 SRAMs, for the checks that read no design file
MODELS = models(["RM_IHPSG13_2P_512x32_c2_bm_bist"])


def missing(paths):
    return [path for path in paths if not path.startswith("-") and not os.path.isfile(path)]


def run(name, top, sources, plusargs, work, timeout, shown):
    """Simulate and print the bench's lines that start with one of shown.
    A simulator error that the bench did not report counts as one more
    failed check."""
    absent = missing(sources)
    if absent:
        print(f"{name}: missing {', '.join(absent)}")
        return 1

    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    log = os.path.join(work, f"{name}.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), top, log, "-f", file_list] + plusargs
    try:
        status = subprocess.run(command, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{name}: simulation ran past {timeout} s")
        return 1

    with open(log) as text:
        lines = text.read().splitlines()
    errors = [line for line in lines if re.match(r"^\s*(ERROR|Error|FATAL|Fatal)", line)]
    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more errors")

    summary = None
    for line in lines:
        if line.startswith(tuple(shown)):
            print(line)
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    if summary is None:
        print("\n".join(lines[-20:]))
        print(f"{name}: the simulation ended without a result (exit {status}, log {log})")
        return 1
    passed, failed = summary
    if status != 0 and failed == 0:
        print(f"simulator exit {status} with {len(errors)} errors  FAIL")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    if failed != 0 or passed == 0:
        print(f"{name}: FAIL (simulator exit {status}, log {log})")
        return 1
    return 0
