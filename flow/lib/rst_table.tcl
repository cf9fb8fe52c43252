# TABLE LINES
proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}

proc line {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}
