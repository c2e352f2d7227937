# ============================================================================
# join_registers.tcl : tie both copies' registers to the miter
# ============================================================================

set registers {
  s1_special        1
  s1_special_value  32
  s1_sign           1
  s1_product        36
  s2_special        1
  s2_special_value  32
  s2_biased         10
  s2_biased_carry   10
  s2_c0             29
  s2_c1             24
  s2_c2             13
  s2_linear         20
  s2_square         28
  s3_special        1
  s3_special_value  32
  s3_biased         10
  s3_biased_carry   10
  s3_sig            25
}

yosys cd tmb_fp_exp_miter
yosys rename -wire t:\$dff t:\$dffe %u

# Every register of both copies is listed above or is s1_shift or y
yosys select -assert-count 40 t:\$dff t:\$dffe %u

# Original copy
set low 0
foreach {register width} $registers {
  set high [expr {$low + $width - 1}]
  yosys connect -nomap -set state_original\[$high:$low\] u_original.$register
  set low [expr {$high + 1}]
}
if {$low != 315} {
  error "join_registers: $low bits joined, the miter has 315"
}
yosys connect -nomap -set output_original u_original.y
yosys connect -nomap -set shift_original u_original.s1_shift

# Mutated copy
# Its registers drive only the miter, and its logic reads the original's
# registers instead. This is sound only because the miter asserts that each
# pair is equal in every cycle, and it lets the solver see one copy of the
# logic behind each pair, where two copies with equal inputs stall it.
set low 0
foreach {register width} $registers {
  set high [expr {$low + $width - 1}]
  yosys connect -nomap -port u_mutant.$register\$dff Q state_mutant\[$high:$low\]
  yosys connect -nomap -set u_mutant.$register u_original.$register
  set low [expr {$high + 1}]
}
yosys connect -nomap -port u_mutant.y\$dff Q output_mutant
yosys connect -nomap -set u_mutant.y u_original.y
yosys connect -nomap -set shift_mutant u_mutant.s1_shift

yosys cd ..

# No wire left without a driver or with two
yosys check -assert
