"""Tool sessions, their records and the verdict line, shared by the measurement scripts."""

import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading

MEASURE_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MEASURE_DIR)
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TIMEOUT_S = int(os.environ.get("MEASURE_TIMEOUT", "5400"))
PERIOD_PS = 1054.0

# Tool messages that mean a session did not time what it was given
BAD_LOG_LINES = [
    (re.compile(r"^Error"), "error"),
    (re.compile(r"^\[ERROR"), "error"),
    (re.compile(r"Warning 198|module .* not found"), "cell missing from the libraries"),
    (re.compile(r"Creating black box"), "black box in the netlist"),
    (re.compile(r"Warning:? .*(not found|unknown|could not find)", re.I), "name not found"),
]


class Unmeasured(Exception):
    """A measurement that could not be made: it fails the target."""


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL {message}")

    def judge(self, ok, message):
        if ok:
            print(f"  ok   {message}")
        else:
            self.fail(message)
        return ok

    def finish(self, scope=""):
        scope = f" ({scope})" if scope else ""
        if self.failures:
            print(f"{self.name}: FAIL{scope}, {len(self.failures)} item(s)")
            return 1
        print(f"{self.name}: PASS{scope}")
        return 0


def heading(text):
    print()
    print(text)
    print("-" * len(text))


def file_stamp(paths, extra=(), work=None):
    """Size and time of each input; names inside the work folder count relative to it, so a copy still matches."""
    def name(text):
        return text.replace(work, "<work>") if work else text

    digest = hashlib.sha256()
    for path in paths:
        digest.update(name(path).encode())
        status = os.stat(path)
        digest.update(f"{status.st_size} {status.st_mtime_ns}".encode())
    for item in extra:
        digest.update(name(str(item)).encode())
    return digest.hexdigest()[:16]


def run_tool(command, env_extra, log, timeout=TIMEOUT_S):
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms/asap7"),
               **env_extra)
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Unmeasured(f"{' '.join(command[:1])} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise Unmeasured(f"{command[0]} exited with {result.returncode}: {last_lines(log)} (log {log})")
    problems = scan_log(log)
    if problems:
        raise Unmeasured(f"{command[0]} log has {len(problems)} bad line(s), first: {problems[0]} (log {log})")


def last_lines(log, count=3):
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return " | ".join(lines[-count:])


def scan_log(log):
    problems = []
    with open(log, errors="replace") as handle:
        for line in handle:
            for pattern, meaning in BAD_LOG_LINES:
                if pattern.search(line):
                    problems.append(f"{meaning}: {line.strip()[:160]}")
                    break
    return problems


def read_records(path, known):
    """Reads a session's tab-separated records; an unknown key or a missing end is an error."""
    if not os.path.exists(path):
        raise Unmeasured(f"records {path} were not written")
    records = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            if ended or fields[0] not in known or len(fields) < known[fields[0]]:
                raise Unmeasured(f"{path} line {number} is not understood: {line.strip()[:120]}")
            records.append(fields)
    if not ended:
        raise Unmeasured(f"{path} has no end record, so the session stopped early")
    return records


def number(text, what):
    if text in ("none", "unread"):
        raise Unmeasured(f"{what} was not reported ({text})")
    try:
        return float(text)
    except ValueError:
        raise Unmeasured(f"{what} is not a number: {text!r}")


def run_parallel(jobs, tasks):
    """Runs (label, function) pairs on a pool; returns {label: error or None}."""
    errors = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = {pool.submit(function): label for label, function in tasks}
        for future in concurrent.futures.as_completed(futures):
            label = futures[future]
            try:
                future.result()
                errors[label] = None
            except Unmeasured as error:
                errors[label] = str(error)
    return errors


# Timing sessions

CORNER_VIEW = {"SS": "slow", "FF": "fast"}
SESSION_KEYS = {"tiles": 1, "session": 6, "annotation": 4, "unannotated": 2, "slack": 4, "path": 5,
                "mean": 3, "latency": 5, "falling": 2, "edge": 2, "crossing": 6, "partial": 2}


def add_design_arguments(parser):
    parser.add_argument("--work", required=True, help="scratch folder for sessions")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-netlist", help="routed: the tile's final netlist")
    parser.add_argument("--top-netlist", help="routed: the top's final netlist")
    parser.add_argument("--tile-spef", nargs="*", default=[], metavar="CORNER=PATH")
    parser.add_argument("--top-spef", nargs="*", default=[], metavar="CORNER=PATH")
    parser.add_argument("--tile-lib", nargs="*", default=[], metavar="CORNER=PATH",
                        help="the tile's timing views, for the top alone")
    parser.add_argument("--tile-sdc", default=os.path.join(ROOT, "constraints/mlse_tile.sdc"))
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints/mlse_top.sdc"))
    parser.add_argument("--tile-rc", default=os.path.join(ROOT, "flow/common/set_rc.tcl"),
                        help="wire RC for estimates of the tile")
    parser.add_argument("--top-rc", default=os.path.join(ROOT, "flow/top/set_rc.tcl"),
                        help="wire RC for estimates of the top")
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=3)


def by_corner(pairs, what):
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not path:
            raise Unmeasured(f"{what} '{pair}' is not CORNER=PATH")
        found[corner] = path
    return found


class Design:
    """The inputs of one stage, and the sessions that time it."""

    def __init__(self, args):
        self.args = args
        self.work = os.path.abspath(args.work)
        self.stage = args.stage
        self.parasitics = "spef" if args.stage == "routed" else "estimate"
        self.tile_lib = by_corner(args.tile_lib, "--tile-lib")
        self.tile_spef = by_corner(args.tile_spef, "--tile-spef")
        self.top_spef = by_corner(args.top_spef, "--top-spef")
        self.lock = threading.Lock()

    def missing_inputs(self):
        """Every input file that the stage needs and that is not there."""
        needed = [self.args.tile_odb, self.args.top_odb, self.args.tile_sdc, self.args.top_sdc]
        if self.parasitics == "estimate":
            needed += [self.args.tile_rc, self.args.top_rc]
        for corner in self.args.corners:
            needed.append(self.tile_lib.get(corner, f"(no tile view given for {corner})"))
            if self.parasitics == "spef":
                needed.append(self.tile_spef.get(corner, f"(no tile SPEF given for {corner})"))
                needed.append(self.top_spef.get(corner, f"(no top SPEF given for {corner})"))
        if self.parasitics == "spef":
            needed += [self.args.tile_netlist or "(no tile netlist given)",
                       self.args.top_netlist or "(no top netlist given)"]
        return [path for path in needed if not os.path.isfile(path)]

    def describe(self):
        if self.parasitics == "spef":
            return "routed: final netlists and extracted SPEF of both levels"
        return ("placed: netlists written from the placed databases, parasitics estimated from placement "
                f"(estimate_parasitics -placement with {os.path.relpath(self.args.tile_rc, ROOT)} and "
                f"{os.path.relpath(self.args.top_rc, ROOT)}, one set of RC for both corners), no SPEF")

    # Netlist and estimated SPEF of a level, written from its database
    def prepared(self, level):
        folder = os.path.join(self.work, "prepared")
        return os.path.join(folder, f"{level}.v"), os.path.join(folder, f"{level}.spef")

    def prepare(self, level):
        odb = self.args.tile_odb if level == "tile" else self.args.top_odb
        netlist, spef = self.prepared(level)
        script = os.path.join(MEASURE_DIR, "prepare_level.tcl")
        rc = self.args.tile_rc if level == "tile" else self.args.top_rc
        stamp = file_stamp([odb, script, rc])
        stamp_file = spef + ".stamp"
        if os.path.exists(stamp_file) and open(stamp_file).read() == stamp and os.path.exists(spef):
            return
        env = {"MEASURE_ODB": odb, "MEASURE_NETLIST": netlist, "MEASURE_SPEF": spef, "MEASURE_RC": rc}
        if level == "top":
            env["MEASURE_BLOCK_LIB"] = self.tile_lib[self.args.corners[0]]
        os.makedirs(os.path.dirname(spef), exist_ok=True)
        run_tool(["openroad", "-exit", "-no_init", "-threads", "1", script], env,
                 os.path.join(os.path.dirname(spef), f"{level}.log"))
        with open(stamp_file, "w") as handle:
            handle.write(stamp)

    def session_inputs(self, kind, corner):
        env = {"MEASURE_SESSION": kind, "MEASURE_CORNER": corner, "MEASURE_PARASITICS": self.parasitics}
        if kind == "flat":
            if self.parasitics == "spef":
                tile_netlist, top_netlist = self.args.tile_netlist, self.args.top_netlist
                tile_spef, top_spef = self.tile_spef[corner], self.top_spef[corner]
            else:
                tile_netlist, tile_spef = self.prepared("tile")
                top_netlist, top_spef = self.prepared("top")
            boundary = self.boundary(corner, top_netlist, tile_spef, top_spef)
            env.update(MEASURE_TILE_NETLIST=tile_netlist, MEASURE_TOP_NETLIST=top_netlist,
                       MEASURE_TILE_SPEF=tile_spef, MEASURE_TOP_SPEF=top_spef, MEASURE_BOUNDARY_SPEF=boundary,
                       MEASURE_SDC=self.args.top_sdc)
            # The flat session reads estimated parasitics from SPEF as well
            env["MEASURE_PARASITICS"] = "spef"
            files = [tile_netlist, top_netlist, tile_spef, top_spef, boundary]
        else:
            odb = self.args.tile_odb if kind == "tile" else self.args.top_odb
            env.update(MEASURE_ODB=odb, MEASURE_SDC=self.args.tile_sdc if kind == "tile" else self.args.top_sdc)
            files = [odb]
            if self.parasitics == "estimate":
                env["MEASURE_RC"] = self.args.tile_rc if kind == "tile" else self.args.top_rc
                files.append(env["MEASURE_RC"])
            if self.parasitics == "spef":
                spef = (self.tile_spef if kind == "tile" else self.top_spef)[corner]
                env["MEASURE_SPEF"] = spef
                files.append(spef)
            if kind == "top":
                env["MEASURE_TILE_LIB"] = self.tile_lib[corner]
                files.append(self.tile_lib[corner])
        files += [env["MEASURE_SDC"], os.path.join(MEASURE_DIR, "timing_session.tcl")]
        return env, files

    def boundary(self, corner, top_netlist, tile_spef, top_spef):
        """The top's nets into the tiles joined with the tiles' port nets (stitch_spef.py)."""
        name = corner if self.parasitics == "spef" else "estimate"
        out = os.path.join(self.work, "boundary", f"{name}.spef")
        script = os.path.join(MEASURE_DIR, "stitch_spef.py")
        stamp = file_stamp([top_netlist, tile_spef, top_spef, script], (), self.work)
        stamp_file = out + ".stamp"
        with self.lock:
            if os.path.exists(out) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
                return out
            tiles = []
            with open(top_netlist) as handle:
                for line in handle:
                    found = re.match(r"\s*mlse_tile\s+(\S+)\s*\(", line)
                    if found:
                        tiles.append(found.group(1).lstrip("\\"))
            if not tiles:
                raise Unmeasured(f"{top_netlist} has no mlse_tile instance")
            os.makedirs(os.path.dirname(out), exist_ok=True)
            run_tool([sys.executable, "-B", script, "--top", top_spef, "--tile", tile_spef, "--out", out, "--tiles"] + tiles,
                     {}, out.replace(".spef", ".log"))
            with open(stamp_file, "w") as handle:
                handle.write(stamp)
            return out

    def session(self, kind, mode, corner, propagated, latency):
        """Runs one timing session unless its records are up to date; returns the records' path."""
        env, files = self.session_inputs(kind, corner)
        env.update(MEASURE_MODE=mode, MEASURE_PROPAGATED=str(int(propagated)), MEASURE_LATENCY=str(int(latency)))
        name = f"{kind}_{mode}_{corner}_{'propagated' if propagated else 'ideal'}"
        folder = os.path.join(self.work, "sessions")
        records = os.path.join(folder, name + ".records")
        env["MEASURE_RECORDS"] = records
        stamp = file_stamp(files, sorted(env.items()), self.work)
        stamp_file = records + ".stamp"
        if os.path.exists(records) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
            return records
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        script = os.path.join(MEASURE_DIR, "timing_session.tcl")
        if kind == "flat":
            command = ["sta", "-no_init", "-no_splash", "-exit", script]
        else:
            command = ["openroad", "-exit", "-no_init", "-threads", "1", script]
        run_tool(command, env, os.path.join(folder, name + ".log"))
        with open(stamp_file, "w") as handle:
            handle.write(stamp)
        return records

    def run_sessions(self, wanted):
        """wanted: (kind, mode, corner, propagated, latency) tuples. Returns {key: records path or error}."""
        if self.parasitics == "estimate":
            errors = run_parallel(self.args.jobs, [(level, lambda level=level: self.prepare(level))
                                                    for level in ("tile", "top")])
            broken = {level: error for level, error in errors.items() if error}
            if broken:
                return {key: f"netlist and parasitics not written: {broken}" for key in wanted}
        results = {}

        def one(key):
            results[key] = self.session(*key)

        errors = run_parallel(self.args.jobs, [(key, lambda key=key: one(key)) for key in wanted])
        return {key: errors[key] if errors[key] else results[key] for key in wanted}


def load_session(path):
    records = read_records(path, SESSION_KEYS)
    session = {"slack": {}, "paths": {"setup": [], "hold": []}, "latency": [], "edges": [], "crossings": {},
               "unannotated": [], "partial": [], "mean": None, "tiles": []}
    for fields in records:
        key = fields[0]
        if key == "session":
            session["info"] = fields[1:]
        elif key == "tiles":
            session["tiles"] = fields[1:]
        elif key == "annotation":
            session["annotation"] = (fields[1], fields[2], fields[3])
        elif key == "unannotated":
            session["unannotated"].append(fields[1])
        elif key == "partial":
            session["partial"].append(fields[1])
        elif key == "slack":
            session["slack"][fields[1]] = (fields[2], fields[3])
        elif key == "path":
            session["paths"][fields[1]].append((fields[2], fields[3], fields[4]))
        elif key == "mean":
            session["mean"] = number(fields[2], "mean clock arrival")
        elif key == "latency":
            session["latency"].append((fields[1], fields[2], fields[3], fields[4]))
        elif key == "crossing":
            if fields[2] != "none":
                session["crossings"].setdefault((fields[1], fields[2]), []).append((fields[3], fields[4], fields[5]))
        elif key == "falling":
            session["falling"] = int(fields[1])
        elif key == "edge":
            if fields[1] != "none":
                session["edges"].append((fields[1], fields[2], fields[3]))
    return session


def signoff_figures(report):
    """Figures of a sign-off report.json, or None when there is none."""
    if not report or not os.path.exists(report):
        return None
    with open(report) as handle:
        data = json.load(handle)
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise Unmeasured(f"{report} has no figures section")
    return figures


def level_of(name, tiles):
    """'top', 'port' or the tile instance that a pin or cell name lies in."""
    for tile in tiles:
        if name.startswith(tile + "/"):
            return tile
    if "/" not in name:
        return "port"
    return "top"


def main_guard(function):
    try:
        sys.exit(function())
    except Unmeasured as error:
        print(f"  FAIL {error}")
        print(f"{os.path.basename(sys.argv[0]).replace('.py', '').replace('_', '-')}: FAIL, not measured")
        sys.exit(1)


# Database facts

def odb_facts(odb, scratch, over=None):
    """Runs odb_facts.tcl on a database; over names the macro master whose box top wires must avoid."""
    if not os.path.isfile(odb):
        raise Unmeasured(f"database {odb} is missing")
    os.makedirs(scratch, exist_ok=True)
    label = hashlib.sha256(os.path.abspath(odb).encode()).hexdigest()[:8]
    out = os.path.join(scratch, f"{os.path.basename(odb)}.{label}.facts.json")
    env = {"FACTS_ODB": os.path.abspath(odb), "FACTS_OUT": out}
    if over:
        env["FACTS_OVER"] = over
    if os.path.exists(out):
        os.remove(out)
    run_tool(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(MEASURE_DIR, "odb_facts.tcl")],
             env, out.replace(".json", ".log"))
    with open(out) as handle:
        return json.load(handle)


PHYSICAL_TYPES = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap", "ENDCAP": "end cap", "ENDCAP_PRE": "end cap",
                  "ENDCAP_POST": "end cap"}
PHYSICAL_NAMES = [(re.compile(r"^DECAP"), "decap"), (re.compile(r"^FILLER"), "fill"),
                  (re.compile(r"^TAPCELL"), "tap")]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def physical_kind(name, master):
    """'fill', 'tap', 'decap' or 'end cap' for a physical-only master, else None."""
    if master["type"] in PHYSICAL_TYPES:
        return PHYSICAL_TYPES[master["type"]]
    for pattern, kind in PHYSICAL_NAMES:
        if pattern.search(name):
            return kind
    return None


def vt_of(name):
    found = VT_SUFFIX.search(name)
    return VT_NAMES[found.group(1)] if found else None
