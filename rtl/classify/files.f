rtl/classify/pwe_classifier.sv
