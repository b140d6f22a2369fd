read_db $::env(INPUT)

# Bank 0's clock pins are taken off their leaf of the tree and tapped at the
# clock port, ahead of every buffer.
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set macro [$block findInst u_accum.u_bank0.u_macro]
foreach pin {A_CLK A_BIST_CLK} {
  set iterm [$macro findITerm $pin]
  $iterm disconnect
  $iterm connect $clock
}

write_db $::env(OUTPUT)
