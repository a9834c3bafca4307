set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212
set_thread_count $::env(THREADS)

# LIBRARIES
# Kit views are read where they lie. Liberty comes from the run-time copies
# of the SS views, cells before macros, so that the session counts in ps and fF.
proc read_libraries {} {
    global build platform
    set vt_tags {}
    foreach vt $::env(VT_LIST) {
        lappend vt_tags [regsub {VT$} $vt {}]
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_corner_libraries SS
}

# The Liberty of one corner, cells before the register files, so that the
# session counts in ps and fF.
proc read_corner_libraries {corner} {
    global build
    foreach vt $::env(VT_LIST) {
        foreach lib [lsort [glob $build/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]] {
            read_liberty $lib
        }
    }
    read_liberty $build/lib/fakeregfile_64x64.lib
    read_liberty $build/lib/fakeregfile_128x64.lib
}

# Stage databases carry the libraries' LEF already.
proc read_stage {name} {
    global build
    read_corner_libraries SS
    read_db $build/$name.odb
}

# Writes the database of a stage with its netlist beside it.
proc write_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}
