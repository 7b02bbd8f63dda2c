# ==============================================================================
# finish.tcl : fill, final database, netlist, parasitics and GDS
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

read_db $build/5_3_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Database and DEF are written ahead of extraction, which drops the router's
# patches.
write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v

# The engine's parasitics include the NoC's stand-ins on the reserved tracks.
source flow/noc_wires.tcl
if {[info exists noc_layer]} {
    add_noc_wires
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------
# KLayout reads the DEF with the LEF views and takes each cell's layout from
# the cell libraries by name. SRAMs have no layout and stay empty cells. A
# hardened block's top cell is then copied into its empty abstract, with its
# cells taken by name from the top, so no renamed copies arise.
set merge $build/gds_merge.py
set script [open $merge w]
puts $script {
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = layouts.split()
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)

for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        raise RuntimeError("gds merge: %s has another database unit" % path)
    source = block.top_cell()
    target = layout.cell(source.name)
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = block.cell(instance.cell_index)
        mapped = layout.cell(child.name)
        if mapped is None:
            if child.child_cells() > 0:
                raise RuntimeError("gds merge: %s in %s has cells of its own" % (child.name, path))
            mapped = layout.create_cell(child.name)
            for index in block.layer_indexes():
                mapped.shapes(layout.layer(block.get_info(index))).insert(child.shapes(index))
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)

top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError("gds merge: %d top cells" % len(top))
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
print("gds merge: top %s, %d cells, empty: %s" % (top[0].name, layout.cells(), " ".join(empty)))
if renamed:
    raise RuntimeError("gds merge: renamed cells %s" % " ".join(renamed))
layout.write(gds_file)
}
close $script

# KLayout takes relative paths from the DEF's folder, so every path is made
# absolute.
set lefs    [lmap path [concat $tech_lef $cell_lefs $macro_lefs] {file normalize $path}]
set layouts [lmap path $gds_libraries {file normalize $path}]
set blocks  [lmap path $gds_blocks {file normalize $path}]
exec klayout -b -rd lyt=[file normalize $klayout_tech] -rd def_file=[file normalize $build/final.def] \
    -rd gds_file=[file normalize $build/final.gds] -rd lefs=$lefs -rd layouts=$layouts \
    -rd blocks=$blocks -r $merge >@ stdout 2>@ stderr
