# A wrong expectation, for the test to reject: the AND terms of the AOI pair the wrong inputs
set inputs {a b c d e}
set expected {
  u_read_a22oi/A  {!(($a && $c) || ($b && $d))}
  u_read_a221oi/A {!(($a && $b) || ($c && $d) || $e)}
  u_read_delay/A  {$a}
}
