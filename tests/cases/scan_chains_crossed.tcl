# ------------------------------------------------------------------------------
# scan_chains_crossed.tcl
# Bad stitching with chains 0 and 1 crossed
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set first      [$block findBTerm {scan_in[0]}]
set second     [$block findBTerm {scan_in[1]}]
set first_net  [$first getNet]
set second_net [$second getNet]

$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
