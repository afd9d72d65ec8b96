set ::so::libs [concat [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*]] $::env(MACRO_LIBS)]
