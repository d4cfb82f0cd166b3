8b56c70388a6ec18419de522277ff1a4a798e017c3c8613fc643cb3a6cec48c7  12_final.def
