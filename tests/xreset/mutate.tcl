lassign $argv source copy kind
set arguments [lrange $argv 3 end]

set file [open $source]
set netlist [read $file]
close $file

proc quote {text} {
    regsub -all {[][$^.*+?(){}|\\]} $text {\\&}
}

proc literal {text} {
    string map {\\ \\\\ & \\&} $text
}

# Start and end of the statement of the instance NAME, a register's name being followed by the
# type suffix that synthesis adds
proc statement {name} {
    global netlist
    set pattern "\n \\S+ \\\\[quote $name](\\$\\S*)? +\\(\[^;\]*\\);"
    if {![regexp -indices $pattern $netlist range]} {
        puts stderr "no instance $name"
        exit 2
    }
    return $range
}

proc pin {range name} {
    global netlist
    set text [string range $netlist {*}$range]
    if {![regexp "\\.$name\\((\[^()\]*)\\)" $text -> net]} {
        puts stderr "no pin $name in [string range $text 0 80]"
        exit 2
    }
    return [string trim $net]
}

proc connect {range name net} {
    global netlist
    set text [string range $netlist {*}$range]
    regsub "\\.$name\\(\[^()\]*\\)" $text [literal ".$name\($net\)"] text
    set netlist [string replace $netlist {*}$range $text]
}

# The flops hold the inverted value (QN), so an inverter gives back the register's own value.
proc register_value {register} {
    global netlist
    set output [pin [statement $register] QN]
    set inverter " INVx1_ASAP7_75t_R xreset_fault_inverter (.A($output),\n    .Y(xreset_fault_net));"
    regsub {\nendmodule} $netlist [literal "\n$inverter\nendmodule"] netlist
    regsub {\n wire } $netlist "\n wire xreset_fault_net;\n wire " netlist
    return xreset_fault_net
}

# FAULT
switch $kind {
    hold {
        # the register keeps its own value in place of its reset
        lassign $arguments register
        set net [register_value $register]
        connect [statement $register] D $net
    }
    drive {
        # the register loads NET
        lassign $arguments register net
        connect [statement $register] D $net
    }
    ungate {
        # the port is driven from the register, past its reset gate
        lassign $arguments port register
        set net [register_value $register]
        set pattern "\n \\S+ \\S+ +\\(\[^;\]*\\.Y\\([quote $port]\\)\\);"
        if {![regexp -indices $pattern $netlist range]} {
            puts stderr "no driver of $port"
            exit 2
        }
        connect $range A $net
    }
    open {
        # the pin is left unconnected
        lassign $arguments instance name
        connect [statement $instance] $name ""
    }
    default {
        puts stderr "unknown kind $kind"
        exit 2
    }
}

# COPY
set file [open $copy w]
puts -nonewline $file $netlist
close $file
