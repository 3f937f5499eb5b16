# Drops the condition "(ENA) + (!ENA * SE)" from each clock gate's CLK to GCLK timing arc in a Liberty file,
# and prints the number of arcs changed on standard error. OpenSTA evaluates that condition as false once the test
# enable SE is held by case analysis, so under the shift constraints no clock edge passes the gate and every
# register behind it is left without a clock arrival. The power groups' conditions are kept.
/^ *pin \(/ { pin = $0 }
/^ *timing \(\)/ { timing = 1 }
/^ *(internal_power|leakage_power) \(/ { timing = 0 }
timing && pin ~ /pin \(GCLK\)/ && $0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ { changed++; next }
{ print }
END { print changed + 0 > "/dev/stderr" }
