# Guide synthesis for an ECO proof

# Build the operators as the base run did, where its choices are given
# The flow's script calls synthesize itself, so the command is wrapped here
# to add -like without a second copy of the script's settings.
if {[info exists ::env(SYNTH_LIKE)]} {
    rename synthesize synthesize_as_scripted
    proc synthesize {args} {
        synthesize_as_scripted -like $::env(SYNTH_LIKE) {*}$args
    }
}

# Run the flow's synthesis
source [file join [file dirname [info script]] .. synth.tcl]

# Record the choices for a later run
report_choices > $::env(SYNTH_DIR)/choices.txt
puts "guide: wrote $::env(SYNTH_DIR)/choices.txt"
