# Functions the test netlist must keep, written from the kit's cell descriptions
set inputs {a b c d e}
set expected {
  u_read_a22oi/A  {!(($a && $b) || ($c && $d))}
  u_read_a221oi/A {!(($a && $b) || ($c && $d) || $e)}
  u_read_delay/A  {$a}
}
