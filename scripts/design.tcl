package require json

lassign $argv path key
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel
puts [dict get $design {*}[split $key .]]
