# ----------------------------------------------------------------------------
# stamp.tcl : content hash of a stage's inputs for make
# ----------------------------------------------------------------------------

set stamp  [lindex $argv 0]
set hashes {}

foreach input [lrange $argv 1 end] {
  if {[string match *=* $input]} {
    # Setting from make
    set hash [exec sha256sum << $input]
  } elseif {[regexp {^(.+):(\w+)$} $input -> path section]} {
    # FILE:Section hashes one ruled section of a settings file, so that a
    # stage does not rerun for a change in another stage's settings.
    set text    {}
    set current {}
    set lines   [split [exec cat $path] \n]
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set line [lindex $lines $i]
      if {[string match "# ====*" $line] && [string match "# ====*" [lindex $lines [expr {$i + 2}]]]} {
        set current [string trim [string range [lindex $lines [expr {$i + 1}]] 1 end]]
      }
      if {$current eq $section} {
        append text $line \n
      }
    }
    if {$text eq ""} {
      error "stamp: no section $section in $path"
    }
    set hash [exec sha256sum << $text]
  } else {
    set hash [exec sha256sum $input]
  }
  lappend hashes "[lindex $hash 0]  $input"
}

# The stamp is rewritten only when a hash changes, so make sees a new date
# exactly when some input's content has changed.
set content [join $hashes \n]\n
set previous {}
if {[file exists $stamp]} {
  set previous [exec cat $stamp]\n
}
if {$content ne $previous} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts -nonewline $channel $content
  close $channel
}
