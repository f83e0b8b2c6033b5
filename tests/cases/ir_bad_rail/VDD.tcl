set ::so::volts "0.7"
set ::so::ohms [list "M1" "1.268" "V1" "17.2" "M2" "0.832"]
set ::so::sources [list [list "M2" [list "1000" "1000" "2000" "2000"]]]
set ::so::odb "/nonexistent/final.odb"
