# Synthesis of the functional ECO

# Take the run's kind first: "reference" repeats the base's synthesis and writes its choices and port times,
# "patched" builds the patched RTL like them, so that the logic the patch leaves alone keeps the base's form
set kind [lindex $argv 0]
set reference_dir [lindex $argv 1]
set argv [lrange $argv 2 end]

if {$kind eq "patched"} {
  rename synthesize synthesize_as_set
  proc synthesize {args} {
    global reference_dir
    synthesize_as_set {*}$args -like $reference_dir/choices.txt -borders $reference_dir/borders.txt
  }
}

source [file dirname [info script]]/synth.tcl

if {$kind eq "reference"} {
  report_choices > $out_dir/choices.txt
  report_borders > $out_dir/borders.txt
}
