# routing tracks, layer by layer: x pitch, y pitch, x offset, y offset
foreach {layer x_pitch y_pitch x_offset y_offset} $::env(TRACKS) {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
