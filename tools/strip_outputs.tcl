# usage: tclsh strip_outputs.tcl IN.v OUT.v PORT...
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
foreach port $ports {
    if {![regsub -all "\[ \t\n\]*,\[ \t\n\]*$port\\M|\\m$port\[ \t\n\]*,\[ \t\n\]*" $header {} header]} {
        error "port $port is not in the header of $source"
    }
    if {![regsub -line "^(\[ \t\]*)output(\[ \t\]+\\\[\[^\]\]*\\\])?(\[ \t\]+$port\[ \t\]*;)" $text "\\1wire\\2\\3" text]} {
        error "output $port is not declared in $source"
    }
}
set text $header[string range $text [expr {$header_end + 1}] end]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
