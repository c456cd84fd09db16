foreach lib $liberty_files {
  read_liberty $lib
}
read_liberty $macro_liberty
