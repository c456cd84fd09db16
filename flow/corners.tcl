define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
foreach corner {slow fast} {
  read_liberty -corner $corner $macro_liberty
}
