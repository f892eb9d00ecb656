# EXTRACTION
# The kit's extraction rules give typical RC. Sign-off scales capacitance by 1.12 at the slow corner and by 0.88
# at the fast one and leaves resistance as extracted, so each corner's SPEF is the typical one with its
# capacitance unit scaled.
proc write_corner_spefs {stem corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  set stream [open $stem.spef]
  set typical [read $stream]
  close $stream
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {[regsub {\n\*C_UNIT 1 PF\n} $typical "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "$stem.spef: no C_UNIT line of 1 PF"
    }
    set stream [open ${stem}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
}
