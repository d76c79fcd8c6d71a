"""An OpenROAD session on one database, with the slow corner's timing views."""

import os
import re
import sys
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
