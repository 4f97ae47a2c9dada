# Standard cells of the netlist by threshold voltage; macros are left out.
$1 ~ /_ASAP7_75t_SL$/ { slvt++ }
$1 ~ /_ASAP7_75t_L$/ { lvt++ }
END {
  share = 100.0 * slvt / (slvt + lvt)
  printf "cells %d, LVT %d, SLVT %d, SLVT share %.1f%% (at most %d%%)\n", slvt + lvt, lvt, slvt, share, most
  if (share > most) {
    print "SLVT share over the limit"
    exit 1
  }
}
