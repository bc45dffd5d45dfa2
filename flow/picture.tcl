# Picture of a level's routed database before fill (OUT_DIR, PICTURE_DB, LEVEL): cells coloured by
# unit, macros, supply straps and pins, as the route stage draws its own; fill would hide the
# cells, so the final stage's source database is drawn, whose cells the final stage only swaps
# between Vt flavours of the same outline.
set out_dir $::env(OUT_DIR)
set name $::env(PICTURE_DB)
read_db $out_dir/$name.odb
source flow/shapes.tcl
write_shapes $out_dir/$name.shapes
exec $::env(PYTHON_EXE) flow/image.py $out_dir/$name.shapes $out_dir/$::env(LEVEL).$name.png 2>@ stderr
