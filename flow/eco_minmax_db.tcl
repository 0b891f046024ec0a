# Database of the spliced ECO layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/eco_spliced.def
write_db $::env(ECO_DB)
puts "eco: wrote $::env(ECO_DB)"
