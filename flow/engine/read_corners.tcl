# Transit engine corners

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $::env(ENGINE_VIEWS)/transit_slice_$tag.lib
}
