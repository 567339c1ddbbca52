# export_tready without its setup and hold arcs
/^    pin("export_tready") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
