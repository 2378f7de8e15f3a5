# Writes what a database holds as layout, apart from OpenDB's own table order: the design as DEF, and every net's
# routing guides, which DEF does not carry. eco/content.py sorts both into a digest (eco/start_content.sha256).
# CONTENT_DB names the database; CONTENT_OUT the DEF, beside which the guides go as CONTENT_OUT.guides.
foreach name {CONTENT_DB CONTENT_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CONTENT_DB)
write_def $::env(CONTENT_OUT)
set block [ord::get_db_block]
set out [open $::env(CONTENT_OUT).guides w]
set count 0
foreach net [$block getNets] {
  set guides [lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    string cat [[$guide getLayer] getName] : [$box xMin] , [$box yMin] , [$box xMax] , [$box yMax]
  }]]
  if {[llength $guides]} {
    puts $out "[$net getName] $guides"
    incr count
  }
}
close $out
utl::report "content: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $count with guides"
