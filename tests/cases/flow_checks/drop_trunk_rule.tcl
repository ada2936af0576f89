read_db $::env(BREAK_INPUT)

foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $rule ne "" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    puts "clock_trunk taken off [$net getName]"
    break
  }
}
write_db $::env(BREAK_OUTPUT)
