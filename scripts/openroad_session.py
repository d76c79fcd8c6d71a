"""An OpenROAD session on one database, with the slow corner's timing views."""

import os
import re
import sys
import tempfile
from pathlib import Path

import odb
import openroad

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SEQUENTIAL = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")
TRANSPARENT = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_")


def plain(name):
    """A database name without the escapes before its brackets"""
    return name.replace("\\", "")


def fail(check, message):
    print(f"{check}: FAIL: {message}", flush=True)
    os._exit(1)


class Session:
    def __init__(self, check, database, sdc=None, timing=True, tree_built=False):
        self.check = check
        if not Path(database).exists():
            fail(check, f"{database} does not exist")
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.design.readDb(str(database))
        self.block = self.design.getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        if tree_built:
            self.tcl("set ::clock_tree_built 1")
        if timing:
            self._timing(sdc)

    def tcl(self, command):
        return self.design.evalTclString(command)

    def _timing(self, sdc):
        used = {match.group(1) for inst in self.block.getInsts()
                for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())] if match}
        for flavour in sorted(used):
            for view in sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_SS_nldm_2*.lib*")):
                self.tcl(f"read_liberty {view}")
        for macro in ("fakeram7_256x256", "fakeram_256x64"):
            self.tcl(f"read_liberty {PLATFORM}/lib/NLDM/{macro}.lib")
        self.tcl(f"read_sdc {sdc}")
        self.tcl(f"source {PLATFORM}/setRC.tcl")

    def um(self, value):
        return value / self.units

    def read_wire_parasitics(self, spef=None):
        """Parasitics of the routed wires for the timer, from spef or extracted here."""
        if spef:
            if not Path(spef).exists():
                fail(self.check, f"{spef} does not exist")
            self.tcl(f"read_spef {spef}")
        else:
            # The timer never sees extract_parasitics' own result, so the
            # extraction is written out and read back, as the flow does.
            with tempfile.TemporaryDirectory() as folder:
                extracted = Path(folder) / "extracted.spef"
                self.tcl("define_process_corner -ext_model_index 0 X")
                self.tcl(f"extract_parasitics -ext_model_file {PLATFORM}/rcx_patterns.rules")
                self.tcl(f"write_spef {extracted}")
                if not extracted.exists():
                    fail(self.check, "the extraction wrote no SPEF")
                self.tcl(f"read_spef {extracted}")
        missing = self.unannotated_routed_drivers()
        if missing:
            fail(self.check, f"{len(missing)} drivers of routed nets have no parasitics, such as {missing[0]}")

    def unannotated_routed_drivers(self):
        """Drivers that the timer holds without parasitics although their net has a routed wire."""
        self.tcl("sta::redirect_string_begin")
        self.tcl("report_parasitic_annotation -report_unannotated")
        text = self.tcl("sta::redirect_string_end")
        pins, counts, expected = [], [], 0
        for line in text.splitlines():
            found = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line)
            if found and expected == 0:
                counts.append(int(found.group(1)))
                expected = counts[-1]
            elif line.startswith(" ") and expected > 0:
                pins.append(line.strip())
                expected -= 1
            else:
                fail(self.check, f"cannot read the parasitic annotation report at {line!r}")
        if len(counts) != 2 or expected:
            fail(self.check, "the parasitic annotation report is incomplete")

        routed = []
        for name in pins:
            instance, _, terminal = name.rpartition("/")
            if instance:
                inst = self.block.findInst(instance) or self.block.findInst(re.sub(r"([\[\]])", r"\\\1", instance))
                iterm = inst.findITerm(terminal) if inst is not None else None
            else:
                iterm = self.block.findBTerm(terminal)
            if iterm is None:
                fail(self.check, f"the annotation report names {name}, which is not in the database")
            net = iterm.getNet()
            if net is not None and net.getWire() is not None:
                routed.append(plain(name))
        return routed

    def registers(self):
        return [inst for inst in self.block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]

    @staticmethod
    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    def loads(self, net, seen=None):
        """Loads of net, counted through buffers and inverters."""
        seen = set() if seen is None else seen
        if net is None or net.getName() in seen:
            return 0
        seen.add(net.getName())
        count = len(net.getBTerms()) - sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if TRANSPARENT.match(inst.getMaster().getName()):
                count += self.loads(self.output_net(inst), seen)
            else:
                count += 1
        return count


class Database:
    """A database read on its own, without timing views; several may be open."""

    def __init__(self, check, path):
        if not Path(path).exists():
            fail(check, f"{path} does not exist")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.units = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.units


def arguments(parser):
    """argparse on the arguments that follow the script under openroad -python."""
    return parser.parse_args(sys.argv[1:])
