# layout picture of a database, for runs/ and the README
read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
