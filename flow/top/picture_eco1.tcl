# Picture of the ECO's corner of the routed top: the register strip north of lane 0 from
# x = 190 to 300 um and the top of the east column. The ECO's gates, repeaters and clock gate
# (named eco1_*) are highlighted in one colour, its 32 flops in another.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_regs.lock_lost* -highlight 1
select -type Inst -name u_regs.lock_seen_previous* -highlight 1
save_image -area {190 398 300 436.192} -resolution 0.04 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
