set platform_dir /opt/orfs/flow/platforms/asap7
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192
