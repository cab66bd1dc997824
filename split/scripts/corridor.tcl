# The corridor's macros under the block's names
# The block's pin and grid scripts find the corridor band between the macros
# of banks 1 and 2, and the east end of the west column from bank 1. In the
# derivative the corridor lies between bank 2's low half, north of it, and
# bank 3's high half, south of it. The block's alert pins start above the
# halo of the catalog in the south-east corner, and here bank 0's high half
# stands there, so the alerts lie below the bus on the east edge as in the
# block. run_with_corridor_names sources a block script with those macros
# given under the block's names.

proc run_with_corridor_names {script} {
  rename ::find_instance ::find_block_instance
  proc ::find_instance {master_pattern level} {
    switch -- "$master_pattern $level" {
      {RM_IHPSG13_1P_512x64* u_bank1} { return [find_block_instance RM_IHPSG13_1P_256x64* u_bank2.u_macro_low] }
      {RM_IHPSG13_1P_512x64* u_bank2} { return [find_block_instance RM_IHPSG13_1P_256x64* u_bank3.u_macro_high] }
      {RM_IHPSG13_1P_256x64* u_catalog} { return [find_block_instance RM_IHPSG13_1P_256x64* u_bank0.u_macro_high] }
    }
    return [find_block_instance $master_pattern $level]
  }
  set failed [catch {uplevel #0 [list source $script]} message options]
  rename ::find_instance ""
  rename ::find_block_instance ::find_instance
  if {$failed} {
    return -options $options $message
  }
}
