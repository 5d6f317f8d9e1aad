# Run-time copy of the 64x64 register file's view with its signal pins on M5

# The view draws each signal pin as a 24 nm square of M4 on a 96 nm pitch, for
# a macro in R0 whose wires leave along M4. Turned R90, the pins lie along the
# M4 direction, and the patch that the router adds to every pin for M4's
# minimum area runs into the next pin (6,929 end-of-line markers on the 16
# macros), while a longer pin on M4 breaks the rule of rectangles at its via.
# The copy draws the pins 84 nm deep on M5, which runs straight down to the
# lane's pin under each of them. Supply bars and obstructions stay as given.
/^  PIN / { pin = $2 }
/^  END / { pin = "" }
{ line = $0 }
pin != "" && pin != "VDD" && pin != "VSS" && $1 == "LAYER" && $2 == "M4" {
  sub(/M4/, "M5", line)
}
pin != "" && pin != "VDD" && pin != "VSS" && $1 == "RECT" && $2 == "0.000" && $4 == "0.024" {
  sub(/ 0\.024 /, " 0.084 ", line)
}
{ print line }
