proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

# The kit's cell libraries hold timing groups on output pins (message 1212), which say
# nothing about the design. Only that message is held back, and only while they are read.
proc read_libraries {kit_libs other_libs} {
  suppress_msg 1212
  foreach lib $kit_libs {
    read_liberty $lib
  }
  unsuppress_msg 1212
  foreach lib $other_libs {
    read_liberty $lib
  }
}
