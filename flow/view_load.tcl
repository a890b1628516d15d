# final layout with the libraries of one corner (VIEW_CORNER, slow by default)
set platform $::env(VIEW_PLATFORM)
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set tag [dict get {slow SS fast FF} $corner]
set suffix [string tolower $tag]

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${tag}_nldm_2*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEW_RESULTS)/6_final.odb
file mkdir $::env(VIEW_OUT) $::env(VIEW_WORK)
set design [[ord::get_db_block] getName]
