# Read the ASAP7 standard-cell libraries of one corner (SS, TT or FF), all three Vt flavours
proc read_kit_corner { kit_corner } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }
}
