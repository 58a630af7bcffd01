d8295254bdca5ad3ee60c3d1a115c56b18485409524240afb94d3c2bc42274ea  6_finish.def
b9f1b3ec33f9799736d6017194a447b6ff7d9a897268ed29cffc3960e6c4dcef  6_final.v
