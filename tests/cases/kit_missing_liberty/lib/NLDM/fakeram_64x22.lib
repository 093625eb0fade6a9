library (fakeram_64x22) {
  cell (fakeram_64x22) {
  }
}
