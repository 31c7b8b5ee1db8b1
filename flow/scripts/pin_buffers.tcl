# BUFFERS AT PINS
# A new buffer goes at a point that is clamped into the core, and the next
# detailed placement legalizes it.
set core [$block getCoreArea]

proc place_at {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Puts a buffer between one load pin and the rest of its net.
proc buffer_load {load master name x y} {
  global block
  set net [$load getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_at $buffer $x $y
  return $buffer
}
