u_ingress.admission.claims_open
