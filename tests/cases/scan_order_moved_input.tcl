# Scan order fault: one functional input moved

# Move the first input of the first two-input gate found to the net of another gate's output.
set moved 0
foreach inst [$block getInsts] {
  if {$moved || ![string match "AND2x2*" [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A]
  set other [[$inst findITerm Y] getNet]
  foreach candidate [$block getInsts] {
    if {[string match "OR2x2*" [[$candidate getMaster] getName]]} {
      set other [[$candidate findITerm Y] getNet]
      break
    }
  }
  $pin disconnect
  $pin connect $other
  puts "Scan order fault: [$inst getName]/A moved to [$other getName]"
  set moved 1
}
