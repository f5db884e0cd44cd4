# Stage that made each hold buffer of the final database: the first stage
# database in which its name appears

import os
import re
import sys

import odb

output, final, *stages = sys.argv[1:]


def hold_buffers(path):
    if not os.path.exists(path):
        print(f"cannot run: {path} does not exist")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    names = {inst.getName() for inst in block.getInsts() if re.fullmatch(r"hold\d+", inst.getName())}
    odb.dbDatabase.destroy(database)
    return names


earlier = {}
for stage in stages:
    name, path = stage.split("=", 1)
    earlier[name] = hold_buffers(path)
    print(f"{name}: {len(earlier[name])} hold buffers in {path}")

final_name, final_path = final.split("=", 1)
with open(output, "w") as file:
    file.write("buffer\tstage\n")
    for buffer in sorted(hold_buffers(final_path)):
        stage = next((name for name, names in earlier.items() if buffer in names), final_name)
        file.write(f"{buffer}\t{stage}\n")
