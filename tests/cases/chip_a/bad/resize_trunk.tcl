# A copy of a routed top in which one trunk buffer is resized past its
# dont-touch flag, as a repair that ignored the flag would leave it.
read_db $::env(BAD_IN_DB)

set block [ord::get_db_block]
set larger [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set resized ""
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_R"} continue
  $inst setDoNotTouch 0
  $inst swapMaster $larger
  $inst setDoNotTouch 1
  set resized [$inst getName]
  break
}
if {$resized eq ""} { error "resize_trunk: no dont-touch BUFx4 in $::env(BAD_IN_DB)" }
puts "resize_trunk: $resized is now BUFx8_ASAP7_75t_R"

write_db $::env(BAD_OUT_DB)
