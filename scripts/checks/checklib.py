"""Shared parts of the project's own checks."""

import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK_DIR = pathlib.Path(__file__).resolve().parent


TEMPLATES = ("CHECK_SIMULATE", "CHECK_SIM_ARGUMENTS", "CHECK_SIM_VCD", "CHECK_SIM_RANDOM_START", "CHECK_ROUTER")


class CheckError(Exception):
    """A check that cannot run."""


class Check:
    """Progress lines, faults and the verdict of one check."""

    def __init__(self, name):
        self.name = name
        self.faults = 0

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        self.faults += 1
        self.say(f"FAIL {text}")

    def finish(self):
        if self.faults:
            self.say(f"FAIL, {self.faults} faults")
            sys.exit(1)
        self.say("PASS")
        sys.exit(0)

    def run(self, body):
        """Run the check's body, and fail on anything that stops it."""
        try:
            body(self)
        except CheckError as error:
            self.fail(f"cannot run: {error}")
        except Exception:
            traceback.print_exc()
            self.fail("cannot run: the script stopped")
        self.finish()


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no {what} at {path}")
    return path


def template(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError(f"the environment gives no {name}; run the check through make")
    return value


def flow_setting(name):
    """A plain value set in the flow's settings, the grade's own file over config.tcl."""
    paths = [ROOT / "flow" / "config.tcl"]
    grade = os.environ.get("FLOW_GRADE", "133")
    if grade != "133":
        paths.append(ROOT / "flow" / f"config_{grade}.tcl")
    found = None
    for path in paths:
        values = re.findall(rf"^set {name} (\S+)\s*$", path.read_text(), re.M)
        if values:
            found = values[-1]
    if found is None:
        raise CheckError(f"the flow's settings set no {name}")
    return found


def kit_models():
    """Verilog models of the cells and the SRAM macro."""
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    macro = flow_setting("macro_master")
    models = [
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / f"sg13g2_sram/verilog/{macro}.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    for model in models:
        need_file(model, "kit model")
    return models


def rtl_files():
    """The grade's sources as make passes them, else the mainline's."""
    listed = os.environ.get("RTL_FILES", "").split()
    if not listed:
        listed = json.loads((ROOT / "design.json").read_text())["files"]
    return [ROOT / name for name in listed]


def design_name():
    return json.loads((ROOT / "design.json").read_text())["top"]


def write_file_list(path, files):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{file}\n" for file in files))
    return path


def run_command(words, log, env=None):
    # Drop settings that make passes down from its command line, so that a
    # script sees only what this check gives it.
    merged = {key: value for key, value in os.environ.items() if not key.startswith("CHECK_") or key in TEMPLATES}
    merged.update(env or {})
    with open(log, "w") as output:
        status = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, env=merged, cwd=ROOT).returncode
    return status, pathlib.Path(log).read_text(errors="replace")


def router(script, log, env, check, prefix=None):
    """Run a Tcl script in the router, show its own lines and return its verdict."""
    words = shlex.split(template("CHECK_ROUTER").format(script=CHECK_DIR / script))
    status, text = run_command(words, log, {key: str(value) for key, value in env.items()})
    prefix = prefix or check.name
    verdict = None
    for line in text.splitlines():
        if line.startswith(f"{prefix}:"):
            print(line, flush=True)
            if re.match(rf"{prefix}: (PASS|FAIL)", line):
                verdict = line.split()[1].rstrip(",")
    if verdict is None or (verdict == "PASS") != (status == 0):
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"{script} stopped with exit status {status}, log in {log}:\n{tail}")
    return verdict == "PASS"


def write_netlist(layout, netlist, check):
    check.say(f"netlist of {layout}")
    router("write_netlist.tcl", pathlib.Path(netlist).with_suffix(".log"),
           {"CHECK_LAYOUT": layout, "CHECK_NETLIST": netlist}, check, prefix="netlist")
    return need_file(netlist, "netlist")


def simulate_words(files, top, arguments=None, vcd=None, random_seed=None):
    options = []
    if arguments:
        options.append(template("CHECK_SIM_ARGUMENTS").format(arguments=arguments))
    if vcd:
        options.append(template("CHECK_SIM_VCD").format(vcd=vcd))
    if random_seed is not None:
        options.append(template("CHECK_SIM_RANDOM_START").format(seed=random_seed, module=design_name()))
    command = template("CHECK_SIMULATE").format(files=files, top=top, options=" ".join(options))
    return shlex.split(command)


def simulate(files, top, log, **options):
    return run_command(simulate_words(files, top, **options), log)
