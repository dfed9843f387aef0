# Pass and fail lines of the own checks

set failures 0

proc pass {message} {
    puts "PASS  $message"
}

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}
