#!/usr/bin/env bash
# ============================================================================
# run.sh : the post-route ECO's marker comparison, on written cases
# ============================================================================
# The ECO judges its route by the router markers that the starting database
# does not have (eco_new_markers in flow/scripts/eco_lib.tcl). The cases in
# this folder are written for the test: base.rpt holds three markers in the
# router's report format, after.rpt the same three and one more, and bad.rpt
# a line that the reader does not know, which must stop it.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
tclsh <<TCL
source flow/scripts/eco_lib.tcl
set failures 0
proc expect {label got want} {
  global failures
  if {\$got ne \$want} {
    puts "FAIL \$label: got \$got, want \$want"
    incr failures
  } else {
    puts "pass \$label: \$got"
  }
}
expect "markers in base.rpt" [dict size [eco_read_markers $here/base.rpt]] 3
expect "new markers, base against itself" [llength [eco_new_markers $here/base.rpt $here/base.rpt]] 0
set new [eco_new_markers $here/base.rpt $here/after.rpt]
expect "new markers, after against base" [llength \$new] 1
expect "the new marker's net" [lsearch -inline [lindex \$new 0] net:eco_new_net] net:eco_new_net
expect "an unread line stops the reader" [catch {eco_read_markers $here/bad.rpt}] 1
expect "a missing report stops the reader" [catch {eco_read_markers $here/missing.rpt}] 1
if {\$failures > 0} {
  puts "ECO MARKERS FAIL"
  exit 1
}
puts "ECO MARKERS PASS"
TCL
