source flow/scripts/kit.tcl
read_db $build/2_1_floorplan.odb

insert_taps

write_stage 2_2_tapcell
