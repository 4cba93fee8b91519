# Block GDS into the top GDS

# KLayout sets top_gds, block_gds, block_name, allow_empty and out_gds from its -rd options.

import os
import sys
import tempfile

import pya


def main():
    top = pya.Layout()
    top.read(top_gds)  # noqa: F821 - set by klayout -rd
    block = pya.Layout()
    block.read(block_gds)  # noqa: F821
    block_cell = block.cell(block_name)  # noqa: F821
    if block_cell is None:
        print(f"merge: {block_gds} has no cell {block_name}")  # noqa: F821
        return 1
    if top.cell(block_name) is None:  # noqa: F821
        print(f"merge: {top_gds} does not place {block_name}")  # noqa: F821
        return 1

    # Empty every cell of the block that the top already holds, such as the kit's
    # cells and the vias of both, so that reading the block adds their shapes once.
    shared = 0
    for cell in block.each_cell():
        if cell.cell_index() != block_cell.cell_index() and top.cell(cell.name) is not None:
            cell.clear()
            shared += 1
    print(f"merge: {shared} cells of {block_name} are the top's own")

    with tempfile.TemporaryDirectory() as folder:
        stripped = os.path.join(folder, "block.gds")
        block.write(stripped)
        top.read(stripped)

    # every cell placed in the top must now have a layout, but for the allowed empty ones
    empty = [cell.name for cell in top.each_cell() if cell.is_empty() and not cell.name.startswith(allow_empty)]  # noqa: F821
    for name in empty:
        print(f"merge: cell {name} has no layout")
    top.write(out_gds)  # noqa: F821
    print(f"merge: wrote {out_gds} with {block_name} from {block_gds}")  # noqa: F821
    return 1 if empty else 0


sys.exit(main())
