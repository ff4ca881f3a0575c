# Via resistance as the technology LEF gives it, which is what sign-off
# extracts with. The platform's RC file sets a tenth of it, which makes
# estimates and extraction of nets with many vias too quick.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
