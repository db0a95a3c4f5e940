# Start of a session on a stage's database: the level's folders, the database, both corners' cells
# and the wire models
# The caller sets session_db (the database's file name in the build folder) and session_note (what
# the session does, or nothing). STAGE names the stage in the progress lines.

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
puts "== $::env(STAGE) $level: reading $build/$session_db$session_note"
read_db $build/$session_db
source flow/cts/corners.tcl
read_wire_models
