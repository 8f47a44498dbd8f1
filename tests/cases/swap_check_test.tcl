# Test of flow/swap_check.tcl on a block built here from the platform's LEFs: a threshold-voltage
# swap passes, and a swap to another drive strength, a moved cell, an added and a removed cell
# each make the check fail. Run by 'make swap-check-test'.
set platform $::env(PLATFORM_LEF_DIR)
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
source [file dirname [info script]]/../../flow/swap_check.tcl

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip swap_check_test]
set failures 0

proc expect {what outcome script} {
  set failed [catch {uplevel 1 $script} message]
  if {($outcome eq "pass") == $failed} {
    puts "FAIL $what: $message"
    incr ::failures
  } else {
    puts "ok   $what: [expr {$failed ? $message : "passed, $message swapped"}]"
  }
}

proc fresh_block {} {
  foreach inst [$::block getInsts] {
    odb::dbInst_destroy $inst
  }
  foreach {name master x} {u1 INVx2_ASAP7_75t_L 0 u2 NAND2xp5_ASAP7_75t_L 1080 u3 BUFx4_ASAP7_75t_L 2160} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x 0
    $inst setPlacementStatus PLACED
  }
}

fresh_block
set snapshot [swap_check_snapshot $block]
expect "no change" pass {swap_check $block $snapshot}

[$block findInst u1] swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
[$block findInst u3] swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
expect "LVT to SLVT, same drive" pass {swap_check $block $snapshot}

fresh_block
set snapshot [swap_check_snapshot $block]
[$block findInst u1] swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
expect "LVT to SLVT, other drive" fail {swap_check $block $snapshot}

# one extra cell of master FROM at X, swapped to master TO; the check must fail
proc expect_swap_fails {what from to x} {
  fresh_block
  set inst [odb::dbInst_create $::block [$::db findMaster $from] extra]
  $inst setLocation $x 0
  set snapshot [swap_check_snapshot $::block]
  $inst swapMaster [$::db findMaster $to]
  expect $what fail {swap_check $::block $snapshot}
  odb::dbInst_destroy $inst
}

# same size and pin names, other pin shapes
expect_swap_fails "same size, other pin shapes" AND2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 3240

# same pin shapes, other size: no such pair in the library, so two masters are made here
set lib [odb::dbLib_create $db swap_check_lib [$db getTech] /]
set m1 [[$db getTech] findLayer M1]
foreach {name width} {TEST_NARROW 216 TEST_WIDE 432} {
  set master [odb::dbMaster_create $lib $name]
  $master setWidth $width
  $master setHeight 270
  $master setType CORE
  set mpin [odb::dbMPin_create [odb::dbMTerm_create $master A INPUT SIGNAL]]
  odb::dbBox_create $mpin $m1 36 36 54 234
  $master setFrozen
}
expect_swap_fails "same pin shapes, other size" TEST_NARROW TEST_WIDE 4320

fresh_block
set snapshot [swap_check_snapshot $block]
[$block findInst u2] setLocation 1296 0
expect "cell moved" fail {swap_check $block $snapshot}

fresh_block
set snapshot [swap_check_snapshot $block]
set extra [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] u4]
expect "cell added" fail {swap_check $block $snapshot}

fresh_block
set snapshot [swap_check_snapshot $block]
odb::dbInst_destroy [$block findInst u3]
expect "cell removed" fail {swap_check $block $snapshot}

if {$failures > 0} {
  puts "swap check test: $failures failures"
  exit 1
}
puts "swap check test: all cases as expected"
