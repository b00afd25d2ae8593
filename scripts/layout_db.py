# Layout reading for the project's checks

import os

import odb

SRAMS = (
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
)


def load(def_path):
    """Reads a DEF with the kit's technology, cells and SRAMs."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    for name in SRAMS:
        odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def area_um2(inst, dbu):
    box = inst.getBBox()
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def is_fill(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


def is_hold_buffer(inst):
    """Cells that hold repair inserted: its instances are named hold*."""
    return inst.getName().startswith("hold")
