# Gate-level models of the kit's cells for the simulator

import os
import re

from readable import CannotRun, read_text

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


# Another check may be reading the models, so they are replaced whole.
def write_once(path, text):
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, path)


# The kit ships RVT models only. They are copied here under the LVT and
# SLVT names of the netlists, and every flop output gets 10 ps of delay.
# Without it, a flop behind a deeper branch of the zero-delay clock tree
# can take its neighbour's new value, and a scan chain would look short.
def write_cell_models(folder):
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []
    delayed = 0
    for vt in ["L", "SL"]:
        for name in KIT_FILES:
            text = read_text(os.path.join(kit, name), "cell models")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", r"\1buf #(0.01) (\2, \3);",
                                  text, flags=re.M)
            delayed += count
            path = os.path.join(folder, name.replace("_RVT_", f"_{vt}_"))
            write_once(path, text)
            written.append(path)
    if delayed == 0:
        raise CannotRun("no flop output found in the cell models to delay")
    path = os.path.join(folder, "tapcell_L.v")
    write_once(path, "module TAPCELL_ASAP7_75t_L;\nendmodule\n")
    written.append(path)
    return written
